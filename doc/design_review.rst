.. ============================================================================
.. design_review.rst
.. Review findings on the plan and their coverage
.. ============================================================================

=========================
Orizaba-VMF Design Review
=========================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below was shown with a failing case, and the plan
was changed as stated. The last column names the testbench run (``+test=``)
or flow run that covers the finding. The runs are described in the
verification plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - 1
     - The throughput run drained the FIFO at 95% of the core clock, so the
       figure could never exceed its own goal of 3.8 (3.18 with 8K60
       blanking), and a 3.81 and a 4.0 compositor read the same.
     - serious
     - Two performance counters, pixels written into the pixel FIFO and core
       cycles in which the FIFO with the output queue in front of it could
       take a group while a frame is in progress, read over the ring
       (specification section 9). The goal is 0.95 x ``LANES``.
     - ``workload`` prints ``FIGURE pixels_per_cycle`` and checks the pixel
       count against the frame size. A planted lane stall of one cycle in ten
       (sign-off fault ``lane_stall``) drops the figure from 3.00 to 2.73 and
       fails the run.
   * - 2
     - With 32-bit overlay pixels at four pixels per cycle the overlay's
       single-port burst buffer was 95% busy, reads won, ``RREADY`` fell for
       every ID, and the overlay held R for 90% of cycles.
     - serious
     - Overlays are packed 4:2:2 like the other planes, 12 pixels per beat,
       with a plane alpha (specification section 3.7).
     - ``axi_interleave``: full-screen overlay with bursts interleaved and
       returned unbroken, no underflow, ``RREADY``-low cycles counted.
   * - 3
     - A commit that reached clk_core before a frame start and clk_pix after
       it took effect in different frames, so the compositor built new
       geometry against the old raster for one frame.
     - serious
     - The commit crosses into clk_pix only. The timing generator loads its
       shadow at the frame start, and the core loads its shadow from the
       pixel shadow at every frame start (specification section 6).
     - ``commit_sweep``: commit from 10 ns before to 10 ns after a frame start
       in 0.1 ns steps, both domains change on the same frame.
   * - 4
     - A reset of the sender cleared a commit or status toggle, and the
       receiver took the change for an event, depending on how many events
       came before.
     - serious
     - Every crossing carries its sender's reset state. A receiver raises no
       event while the sender is in reset or for three cycles after. Commit
       and status cross as levels (specification sections 2.3, 6.2, 6.3).
     - ``reset_core``, ``reset_pix``, ``reset_ring``: each reset alone after an
       even and an odd number of commits and status events, with an
       uncommitted write pending.
   * - 5
     - After one underflow the FIFO's unmarked groups were shown 4k pixels late
       for the rest of the frame, and k groups stayed through blanking into
       every later frame.
     - serious
     - FIFO entries carry a line mark with the line number and frame parity.
       After an underflow the rest of the line is border colour, and the
       timing generator realigns at the next line's mark (specification
       section 7.3).
     - ``underflow``: ``ARREADY`` held low to force an underflow of known
       length; the rest of the line, the next line and the next frame match
       the model.
   * - 6
     - A status event that set and cleared a toggle within two ring cycles (a
       two-cycle underflow) was missed by clk_ring in 66% of clock phases.
     - serious
     - Sticky bits live in the source domain and reach clk_ring as levels
       through a synchronizer. The clear returns by toggle.
     - ``underflow``: underflows of one, two and three pixel cycles at 200
       random clock phases set the sticky bit every time.
   * - 7
     - With one scan clock on all three clock ports, the ring and pixel chains'
       end registers sat about 136 ps from the mean clock arrival of all scan
       port registers, against sign-off's 30 ps.
     - serious
     - One 10 ns scan clock per clock port. Each chain's ports are timed on
       its own domain's clock. No chain begins or ends on a scheduled register
       or a synchronizer's first stage.
     - Sign-off timing in mode ``scan`` at both corners, port skew items.
       Not run yet: it needs the routed layout.
   * - 8
     - A +60 ps FIFO group under the 380 ps insertion cap left the unscheduled
       flops at 320 ps and the far line buffers at -100 ps with 220 ps to
       reach a clock pin about 330 um from the clock port, about 38 ps short
       in LVT on M5.
     - serious
     - No late group. The return path gets a pipeline stage. Line buffers and
       burst buffers start at -60 ps.
     - Clock-tree trial on the placed netlist, reading the SS latency at the
       east-most line-buffer clock pin. Insertion delay and offsets on the
       routed database are not run yet.
   * - 9
     - If ``LANES`` drops to 3 or 2 by cell count, a throughput goal fixed for
       four lanes fails, and a workload of main video with two full-screen
       overlays needs one beat per cycle at four pixels per cycle, beyond the
       R port.
     - serious
     - The goal is 0.95 x ``LANES``. The workload's planes are named and kept
       within the AXI port.
     - Cell counts for each ``LANES`` value in the run records. ``workload``
       states its plane set and beats per cycle.
   * - 10
     - The macro clock-to-output was taken as 218 ps, but sign-off derates the
       typical-only view by 10% (240 ps late at SS, 196 ps early at FF), and a
       buffered offset of -60 ps at SS is about -36 ps at FF, so short paths
       into the macros miss their 50 ps hold.
     - minor
     - Both corners are stated for each offset. Hold buffers at macro inputs
       count in the 7% budget.
     - Sign-off setup at func/slow on macro outputs and hold at func/fast on
       macro inputs, offsets at both corners. Not run yet: it needs the
       routed layout.
   * - 11
     - An overlay window at an odd x blends Cb into Cr for every pixel in the
       window.
     - minor
     - Bit 0 of window positions and widths is fixed at 0, so an odd value
       acts as the even value below it (specification section 5.8).
     - ``windows``: overlays at x = 100 and x = 101 against the model.

2. Second Reading
=================

A second reading of the plan worked six more cases through it. Each held for
the plan, and the plan was changed as below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 12
     - After a reset of the pixel domain alone, beats of bursts issued for the
       abandoned frame return after the new frame's requests (same ``ARID``)
       and are stored as the start of the new frame, overwriting unread data.
     - serious
     - At every frame start a port stops requesting, drops its beats until
       every outstanding burst has ended, empties its buffer, and only then
       requests the new frame. Both Murphi models include the restart
       (specification sections 3.6 and 12).
     - ``murphi``: pixel reset with bursts outstanding and beats returned; no
       old beat reaches the new frame.
   * - 13
     - Fixed 16-beat bursts cross a 4 KB boundary when a line stride is not a
       multiple of 512 bytes (an overlay of 1,000 pixels with packed lines).
     - serious
     - Plane bases and strides are registers in units of 512 bytes, so every
       burst is 512-byte aligned (specification section 3.2).
     - The AXI model in every run checks each address for alignment and 4 KB
       crossing.
   * - 14
     - Register writes between a commit and the next frame start were loaded
       with the commit, giving a configuration that was never committed, and
       a write at the copying edge could be captured half old and half new.
     - serious
     - A commit copies the register file into a committed set in clk_ring in
       one cycle. The set is held until the pixel domain has loaded it, and a
       commit while one is pending is refused (specification section 6.2).
     - ``commit_sweep``: writes after a commit and before the frame start are
       not shown until their own commit; a commit while pending is refused.
   * - 15
     - A core reset across a frame start that carries a commit leaves the core
       with its old or default shadow against the new raster until the next
       commit.
     - serious
     - The core loads its shadow from the pixel shadow at every frame start,
       so it needs no load flag, and a domain reset reloads at the next frame
       start (specification sections 2.3 and 6.2).
     - ``reset_core`` with a commit taking effect while the core is in reset.
   * - 16
     - Resetting only the receiver of a toggle creates a false event or loses
       a real one, depending on the number of earlier events.
     - serious
     - Commit and status cross as levels. A receiver leaving its own reset
       adopts every synchronized toggle and level without an event
       (specification section 2.3).
     - ``reset_core``, ``reset_pix``, ``reset_ring`` after even and odd event
       counts.
   * - 17
     - Discarding one group per cycle after an underflow never catches up,
       because the raster also consumes one group per cycle, so the rest of
       the line is either blank or shifted.
     - serious
     - The rest of the line after an underflow is border colour. Line marks
       carry the line number and frame parity, and the timing generator
       discards up to the next due line's mark (specification section 7.3).
     - ``underflow``: the rest of the line is border, the next line matches.

3. Speed Grade 1.3 GHz
======================

The plan of the 1.3 GHz grade (specification section 13) was reviewed apart
from its writing, from the requirements, the grade's targets, the plan and
the release's routed path record alone. Every value of the
constraint table, the budget moves (-79.6 ps inside clk_core, -82.0 ps for a
one-period bound, -65 ps for the pointer bound, -38.6 ps for a core scan
port), the 345.9 ps left to the AXI inputs, the offsets, the macro power and
the IR drop scaling were recomputed and agreed. The faults found and their
fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 18
     - A core reset of 20.4 ns was said to span 26 clk_core cycles, but 26 x
       0.769 ns = 19.99 ns gives clk_ring only three edges, and the other
       resets' counts of 24 clk_core cycles were left at the release's.
     - medium
     - The grade's minimum reset lengths are stated apart: rst_core_n
       20.8 ns (27 clk_core cycles), and 27 clk_core cycles for the other two
       resets (specification section 13.1).
     - ``reset_min +seed=3`` in the grade's sign-off bench at the grade's
       clocks (clk_core 769 ps, clk_pix 1,683.5 ps, clk_ring 5.0 ns), with
       the minima of 20.8, 20.2 and 20.0 ns (verification plan, section 8;
       run ``grade_signoff_own_clocks``).
   * - 19
     - The AXI R decode needs 52.9 ps of a 399 ps path (63 ps with the
       margin), not the 600 to 700 ps that the Vt argument assumed, and the
       plan gave no lever beyond the swap.
     - medium
     - The plan names the layout's levers and the RTL change that would close
       the path if they fall short, a register ahead of the decode
       (specification section 13.2).
     - Routed grade: ``m_axi_rid[1]`` keeps +30.9 ps at SS
       (``make grade-path-classes``, run ``grade_routed``) and +27.8 ps in
       the port-slack table of ``make grade-views-check``.
   * - 20
     - The SLVT share below 10% was not derived. If half of the lanes' cells
       lay on failing paths, the share would be about 32%, against 35%.
     - medium
     - The expectation rests on the first placement at 769 ps (4,857 cells
       swapped, 5.1%), and the own check measures the routed share
       (specification section 13.3).
     - Own check ``slvt_share`` on the grade's layout: 6,883 of 96,825
       cells, 7.11% (run ``grade_routed``).
   * - 21
     - The line-buffer clock gate's enable keeps +9.7 ps at 769 ps, under the
       plan's own 10 ps in hand, yet the table needed no gain.
     - low
     - Every clock gate enable on clk_core is one class, and the plan names
       it among the paths that need a few ps.
     - ``make grade-path-classes``: +70.2 ps on the routed grade.
   * - 22
     - Three release figures differed from the release's path record by
       0.1 to 0.2 ps (blender, bank-mux read, burst-buffer write).
     - low
     - The table's figures come from one run of ``make grade-path-classes``
       on release 1.1's layout under both constraint sets, and the plan says
       so.
     - Run ``grade_budgets``.
   * - 23
     - Three one-period crossings (clk_pix to clk_core, clk_core to clk_ring
       and back), the other clock gate enables and RREADY had no row.
     - low
     - Rows added. Each keeps over 370 ps at 769 ps, the gates and RREADY
       fall under their classes.
     - Run ``grade_budgets``.
   * - 24
     - Figures that rest on the typical-only SRAM views were not marked as
       estimates, and the offsets' cost was said to move with the period.
     - low
     - Marked as estimates. The cost of an offset stays as it is, and the
       slack that it leaves falls with the period.
     - None needed, a text change.

4. Tape-out Base of the 1.3 GHz Grade
=====================================

The plan of release 1.3 (specification section 14), its scripts and a routed
layout with the islands but before recovery were read in one reading aimed
at failures across the spares, the recovery, scan, equivalence and the
sign-off comparison with release 1.2. The cases that held are listed after
the table. The faults found and their fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 25
     - The recovery fills every path down to the 10 ps reserve, but the
       fastest spare gate takes 15.8 ps and a NAND2 at the islands' reach
       42.6 ps at SS, so a metal-only change in the frame control or the QoS
       arbiter would find no slack left for it.
     - serious
     - Cells on the paths into and out of the registers of the ring node,
       frame control, QoS arbiter and timing generator go from LVT to RVT
       only where 45 ps remains. The plan states that a spare gate fits only
       a path with that much slack (specification sections 14.1 and 14.5).
     - ``make base-unit-slack``: slack at SS at every register of the four
       units before and after recovery (run ``base_recover``).
   * - 26
     - The scan trace failed the base with 204 scan flops on no chain and
       306 scan enables not from ``scan_en``, and skipping every ``spare_``
       name would let a spare wired into logic pass off the chains.
     - serious
     - A spare flop or clock gate stays off the chains only while every
       input is tied by its own island. A spare wired in counts as any
       other flop or gate.
     - ``make base-scan-shift`` (204 idle spare flops, 102 idle spare clock
       gates), and ``make base-scan-shift-selftest``: a spare clocked and
       fed from logic, and chain 5 cut at a spare tie, fail.
   * - 27
     - Putting a spare flop on the nearest chain puts a clk_ring island's
       flop on the clk_pix chain: island 092, placed for the ring node, lies
       0.3 um from a chain 14 flop.
     - serious
     - A spare flop goes on the nearest chain of its own clock domain
       (specification section 14.4).
     - The scan trace, which fails a flop of a foreign clock on a chain.
   * - 28
     - The leakage, SLVT and reserve targets were only printed, so a base at
       90 uW would have passed ``make base-signoff``.
     - serious
     - ``make base-leakage`` fails above 60 uW at TT and is seen to fail on
       release 1.2's 95.2 uW. The sign-off goal on setup at SS is +10 ps.
       The recovery writes every SLVT cell left with the slack its swap
       would leave, and marks any whose trial keeps the reserve.
     - ``make base-leakage`` in ``make base-signoff``; sign-off ``goals``;
       ``5_5_recover_slvt.txt``.
   * - 29
     - A swap judged only by the slack through its own cell moved a path
       that does not pass through it, by the slew of a shared driver
       (10.50 to 9.89 ps), and the stage ended under the reserve.
     - medium
     - Each swap is also held to every scene's worst setup at SS and worst
       hold at FF, and the stage checks both again after a new extraction.
     - Recovery report: setup +10.00 ps incrementally and after
       extraction (run ``base_recover``).
   * - 30
     - The ECO aimed at 0 ps of setup, so a layout that left it between 0
       and 10 ps could not be recovered at all.
     - medium
     - The base's ECO stage repairs setup to the 10 ps reserve.
     - ``base1300/config.mk``, ECO report of run ``base_flow``.
   * - 31
     - ``[frozen]`` compares with release 1.2's layout rebuilt from the same
       pin order, so a change of the pin order moves both and passes.
     - medium
     - The base's abstract is compared with release 1.2's committed abstract
       (``grade1300/views/orizaba_vmf.lef``), and only the timing models are
       committed under ``base1300/views/``.
     - Sign-off ``rebuilt``: the built abstract is byte-identical to release
       1.2's.
   * - 32
     - CI did not run the base at all.
     - medium
     - CI runs ``make base-ci`` in place of the grade's own flow.
     - ``.ci/run``.
   * - 33
     - The chain table of the integration notes gives chain 14 as not
       inverting, but on release 1.2 and the base it holds 913 flops and 60
       inverters and inverts.
     - medium
     - The integration notes give release 1.3's whole chain table from the
       trace of its routed netlist.
     - ``make base-scan-shift`` (integration notes, section 14.3).
   * - 34
     - Using a spare clock gate was not described. Hung on a leaf, it adds
       93 ps at SS below the balanced tree, and its SE stays tied.
     - medium
     - The plan takes a spare gate's clock from the trunk level where the
       design's gates sit, or times the extra latency, and joins SE to
       ``scan_en`` (specification section 14.4).
     - The clock-tree check and the scan trace of the changed netlist.
   * - 35
     - The tie fanout of 8 had no stated source, and the flow warns that
       every spare tie holds too many pins.
     - low
     - The plan states that the tie's Liberty view sets no limit and that 8
       keeps each tie net inside its island. The warning is expected.
     - ``make base-spare-report`` counts the loads of every tie.

The cases that held were these. Every island holds its 27 cells and 8 ties
(63 inputs), and the 102 islands hold 389.6 um2, 2.5% of the standard cells.
The reach was recomputed from the DEF, worst 26.6 um. The flop and clock
gate masters are the design's own types. Tie nets stay inside their island
with at most 8 loads, and spare outputs are open. A register-by-register
proof with an unloaded spare flop and a NAND2 with tied inputs passed, as did
the sign-off's ``equiv``, ``frozen``, ``structure``, ``crossings``,
``electrical`` and ``slack`` on that layout. The clock-network trace of the
recovery missed no cell of the tree, and the three Vt flavours of a cell
differ only in implant layers. Between insertion and the post-tree hook only
the tree build and legalization run. Rows are cut around the macros, so no
spare lies under one. The synchronizers' first stages were RVT already.

5. Metal-only Change of the Tape-out Base
=========================================

Release 1.4 (specification section 15) was reviewed in one reading of its
scripts, its routed netlist and DEF beside release 1.3's, and sign-off's
report of the change (run ``metal_signoff``), whose own checks are quoted and
were not tested. The reading aimed at failures at reset, in scan and at mode
changes, at the spare flops and chains, at hold on the new paths, and at
what the equivalence and the ``[frozen]`` comparison prove. Three runs of the
review back it. Run ``metal_review_timing`` timed the final DEF of both
releases in both modes at SS and FF, with the flow's SPEF and with sign-off's
extraction, and ran ``metal1300/spare_paths.tcl`` by hand in both
extractions. Run ``metal_review_layout`` compared the two final netlists, the
sections of the two final DEFs and the two committed timing models. Run
``metal_review_gates`` ran ``qos_plane`` (seeds 2 and 3), ``axi_interleave``
(seed 11), ``reset_core`` and ``reset_pix`` (seed 2) on the change's routed
netlist from X, and every run passed. The scripts of these runs are not part
of make. The faults found are listed below, followed by the figures and the
cases that held.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Action
     - Covering test or run
   * - 36
     - The change is held against the base rebuilt in ``build/b1300``, not
       against release 1.3 as it went to tape-out. The logic script starts
       from that database, and ``[frozen]`` and ``metal-route-report``
       compare with its DEF, so a change of the base flow after release 1.3
       would move the start and the reference together and pass, with base
       layers that differ from the masks already made. No record of release
       1.3's layout itself is kept to compare with.
     - serious
     - Commit a fingerprint of release 1.3's final DEF (components, rows,
       pins and special nets) and of its GDS below M1, and check the start
       database against it in ``make metal-logic`` and in CI.
     - ``make metal-base-check``, which compares release 1.3's final DEF and
       netlist with the checksums committed when it was signed off
       (``metal1300/release_1.3.sha256``). The metal stage runs it first,
       and ``make metal-signoff`` and ``make metal-ci`` run it with its bad
       case (``metal-base-check-bad``, one cell moved by a site). The GDS is
       not fingerprinted.
   * - 37
     - The two new loads on the hold term's AND2x4 (spare_052_inv0 and
       spare_052_oai0) and the new route of its whole net took 5.8 to
       8.6 ps from each of the 46 other registers behind it (40 ``ARADDR``
       bits, three ``ARID`` bits, two ``ARQOS`` bits and the head
       pointer). The worst,
       ``m_axi_arready`` to ``m_axi_araddr[6]``, fell from +27.7 to +20.6 ps
       at SS in sign-off's extraction and from +24.6 to +17.0 ps in the
       flow's under sign-off's constraints, where it becomes the worst setup
       path of the design. Specification section 15.2 takes the hold term
       from the AND2x4 so that the 70 um net north keeps its wire and load,
       but the AND2x4's own net feeds the same registers, and section 15.4
       says that the reserve left is release 1.3's. The flow's final report
       takes its port budgets from release 1.3's ``5_route.sdc``, which
       reads these paths 3.4 ps higher, and still gives +20.0 ps.
     - minor
     - State the loss and the registers in specification sections 15.2 and
       15.4 and in the run record. Report the change of slack at every
       endpoint behind a touched net against release 1.3, since the
       spare-path and group-slack reports cannot show a loss outside the
       spares that stays above a group's worst.
     - Sign-off ``slack`` bounds it at 0 ps. The loss is seen only in run
       ``metal_review_timing``.
   * - 38
     - The OAI22 reads the QN of ``ARQOS[2]`` 54 um away. The pin's load
       rose from 3.8 to 15.8 fF and its slew at SS from 66 to 257 ps
       (flow's extraction, limit 320 ps), and the slack of
       ``m_axi_arqos[2]`` against its 380 ps budget fell from +175.1 to
       +79.5 ps (sign-off's extraction). The committed model
       ``metal1300/views/orizaba_vmf_func_ss.lib`` gives this arc 511.0 ps
       rising and 529.1 ps falling where release 1.3's gave 433.9 and
       432.3 ps (first entry of each table). The integration notes say that
       the chip top takes release 1.4 with no change.
     - minor
     - Tell the chip top in integration notes section 15.2 that the
       clock-to-output of ``m_axi_arqos[2]`` moved by about 100 ps within
       its budget. A later change near the AR port should drive the far
       branch from a spare buffer beside the register.
     - Sign-off ``slack`` (output setup at SS), ``electrical`` (slew) and
       ``rebuilt`` (the committed models).
   * - 39
     - With ``constraints/scan.sdc`` read as ``flow/checks/read_timing.tcl``
       reads it, the flops clocked through the twelve clock gates neither
       launch nor capture in mode scan, so 12,071 of the 19,700 scan inputs
       have no hold check there, in releases 1.3 and 1.4 alike. The one
       shift path that the change alters, from ``ARQOS[2]`` to the SI pin of
       ``g_port[1].u_unpacker.slot_samples[416]``, is among them. The
       scan-mode figures of specification section 15.4 and of ``make
       metal-spare-paths`` are of D pins, which shift does not use.
     - minor
     - Find why the gated branches lose their clock in mode scan and time
       them. Until then quote shift hold from mode func, which times every
       scan input on the same tree.
     - Mode func covers the path, +54.0 ps at FF in sign-off's extraction
       against +17.2 ps in release 1.3 (run ``metal_review_timing``), and
       ``make metal-scan-shift`` shifts it. Sign-off reports +9.3 ps of scan
       hold, its func figure. Scan-mode timing of the gated flops is an open
       weakness of the project's own sessions.
   * - 40
     - Specification section 15.2 and the run record call the hold term "no
       pop, or the core in reset". In the netlist it is the AND2x4 of "no
       pop" and the synchronized reset released (``u_core_reset.stage2``
       through an inverter), which is 1 only out of reset with no pop. Read
       as written, the formula would keep ``ARQOS[2]`` through a reset.
     - minor
     - Call it "no pop, with the core out of reset".
     - ``make metal-equiv`` proves the gates. The wording is corrected in
       both documents.
   * - 41
     - Only the bench checks the patched RTL against the specification,
       because the equivalence proves the layout equal to whatever the RTL
       says. Sign-off's mutants drew none on the changed lines, and the
       eighteen hand mutants that showed the bench catching faults of the
       change ran once, outside make.
     - minor
     - Put the hand mutants into a target that ``make metal-ci`` runs, or
       list them as sign-off faults of the change's configuration.
     - ``make metal-hand-mutants`` (18 of 18 caught), which ``make
       metal-ci`` runs, and which reports a comment-only patch as missed.

The timing of the paths that the change touches is given below in mode func
with sign-off's extraction (run ``metal_review_timing``). Mode scan gave
hold figures within 0.5 ps of these on the D pins.

==========================================  =========  ===========  ===========
Path                                        Check      Release 1.3  Release 1.4
==========================================  =========  ===========  ===========
``m_axi_arready`` to ``m_axi_araddr[6]``    setup SS   +27.7 ps     +20.6 ps
``m_axi_arready`` to ``ARQOS[2]``           setup SS   +42.1 ps     +33.1 ps
``ARQOS[2]`` to port ``m_axi_arqos[2]``     setup SS   +175.1 ps    +79.5 ps
Into ``ARQOS[2]``, worst                    hold FF    +56.1 ps     +56.8 ps
Into ``ring_out_data[0]``, worst            hold FF    +74.3 ps     +74.4 ps
``ARQOS[2]`` to the next chain flop (SI)    hold FF    +17.2 ps     +54.0 ps
==========================================  =========  ===========  ===========

The cases that held were these. No spare flop or clock gate is used. The
routed netlist differs from release 1.3's only in the 12 spares, their 12 new
nets, the D pin of ``ARQOS[2]`` and pin A2 of the read term's AO221. The scan
trace of the change finds 204 idle spare flops and 102 idle spare clock gates
with every input tied, its chain listing is byte-identical to release 1.3's,
and the chain table of the integration notes stands. The spare report counts
6,400 tied inputs, 26 fewer than the base, which are the inputs of the 12
spares. The COMPONENTS, ROWS, PINS, VIAS and SPECIALNETS sections of the two
final DEFs are byte-identical, and sign-off's ``frozen`` reports no change in
ports, pins, pin order, outline, base layers or clock tree, no cell added,
removed, moved or resized, and 35 nets rerouted.

Every path through a spare meets hold by 56.3 ps or more in both modes and
both extractions, and ``spare_paths.tcl`` gave the run record's figures. The
worst setup and hold of the design are release 1.3's in sign-off's report
(+15.5 and +9.3 ps). In a core reset the hold term is 0 and the load term is
0, so the next value is 0, and ``qos_plane`` sees an urgent code cleared by a
core reset at gate level. ``ARQOS`` does not depend on the pixel or ring
reset, and ``REVISION`` is a decode of the served address with no state of
its own. The decodes that the logic script names by instance were traced.
The OR3 is low only when bits 2 to 0 of the served address are 7, and the
AND2 takes bit 3 with bits 7 to 4 at 0. The AND2 left with its output open
stays on its two input nets as before, and sign-off's ``structure`` lists no
undriven or unlisted net. The change adds no term on ``scan_en``, so after a
shift ``ARQOS[2]`` holds the shifted bit until the next pop or core reset, as
``ARQOS[3]`` does in release 1.3.

``make metal-equiv`` proves the change's function in two steps, the patched
RTL against its own synthesis with registers free, and the routed netlist
against that synthesis register by register. Both hold ``scan_en`` at 0,
leave out the scan outputs and look for no glitch on clocks or resets.
Sign-off's ``rtl`` proved 19,330 of 19,972 registers' next states and left
642 to 64 random runs of 20,000 cycles. These are mostly the scalers'
product stages, the blender's base stages and the QoS arbiter's credits, and
none of them is in the change. Its ``equiv`` proved every register and output
against the synthesized netlist. Nothing of the change rests on random runs in
mode func, and its shift path rests on ``make metal-scan-shift`` alone.
