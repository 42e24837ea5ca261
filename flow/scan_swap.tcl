# ==============================================================================
# scan_swap.tcl
# Replaces every flop by its scan twin
# ==============================================================================

# The kit's scan_replace crashes on ASAP7, so the swap is done on the
# database. DFFHQNxN and SDFHxN share D, CLK and QN, and the scan flop adds
# SE and SI. swapMaster refuses masters with more pins, so each flop is made
# anew under its own name. The chains are stitched after the first global
# placement.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set already 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]

    if {[string match SDFH* $master_name]} {
        incr already
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
            error "scan_swap: [$inst getName] is a $master_name, which has no scan twin here"
        }
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}

if {$swapped + $already == 0} {
    error "scan_swap: no flops found"
}
puts "scan_swap: $swapped flops swapped, $already were scan flops already"
