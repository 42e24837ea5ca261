#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py
# Traces every scan chain of a flat netlist
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

KEY = "scan_chains"
DOMAIN_CLOCKS = {"core": "clk_core", "pix": "clk_pix", "ring": "clk_ring"}
SCAN_ENABLE = "scan_en"

SCAN_FLOP = re.compile(r"^SDF[HL]x")
FALLING_SCAN_FLOP = re.compile(r"^SDFLx")
OTHER_FLOP = re.compile(r"^(DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
TIE = re.compile(r"^TIE(LO|HI)x")
SPARE = re.compile(r"^spare_(\d{3})_(flop|icg)\d+$")


class TraceError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_config(path):
    """Literal assignments of a make file, continuations joined."""
    values = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^(?:override\s+)?(?:export\s+)?(\w+)\s*(?:\?=|:=|=)\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def read_lef_pins(paths):
    """Pin directions of every macro, with bus pins under their base name."""
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    masters[macro] = {}
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin and len(words) > 1:
                    masters[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not masters:
        raise TraceError("no MACRO in %s" % " ".join(paths))
    return masters


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.S | re.X)


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        tokens.append((kind, match.group(), match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise TraceError("%s:%d: unreadable text '%s'" % (path, line, text[position:position + 20].split("\n")[0]))
    return tokens


def constant_bits(literal):
    """Bits of a sized binary literal, most significant first."""
    match = re.match(r"^(\d+)'[bB]([01xXzZ_]+)$", literal)
    if not match:
        raise TraceError("constant %s is not a sized binary literal" % literal)
    width = int(match.group(1))
    digits = match.group(2).replace("_", "").lower()
    digits = digits.rjust(width, digits[0] if digits[0] in "xz" else "0")[-width:]
    return ["1'b" + digit for digit in digits]


class Netlist:
    """One flat module: ports, nets by bit, instances and their pins."""

    def __init__(self, path, lef):
        self.path = path
        self.lef = lef
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = tokenize(self.text, path)
        self.index = 0
        self.module = None
        self.ranges = {}
        self.port_direction = {}
        self.masters = {}
        self.pins = defaultdict(dict)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.assign_source = {}
        self.parse()

    # Token cursor

    def where(self):
        offset = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        return "%s:%d" % (self.path, self.text.count("\n", 0, offset) + 1)

    def peek(self):
        if self.index >= len(self.tokens):
            raise TraceError("%s: the netlist ends early" % self.path)
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise TraceError("%s: '%s' where '%s' was expected" % (self.where(), token[1], expected))
        self.index += 1
        return token

    def identifier(self):
        """A name; an escaped one keeps the space that ends it, so it is valid Verilog."""
        kind, value, _ = self.take()
        if kind == "name":
            return value
        if kind == "escaped":
            return value + " "
        raise TraceError("%s: '%s' is not a name" % (self.where(), value))

    # Statements

    def parse(self):
        modules = 0
        while self.index < len(self.tokens):
            self.take("module")
            modules += 1
            if modules > 1:
                raise TraceError("%s: more than one module, a flat netlist is needed" % self.where())
            self.module = self.identifier()
            self.take("(")
            while self.peek()[1] != ")":
                self.identifier()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            while self.peek()[1] != "endmodule":
                self.statement()
            self.take("endmodule")
        if modules == 0:
            raise TraceError("%s holds no module" % self.path)

    def statement(self):
        kind, value, _ = self.peek()
        if value in ("input", "output", "inout", "wire"):
            self.declaration()
        elif value == "assign":
            self.assignment()
        elif kind in ("name", "escaped"):
            self.instance()
        else:
            raise TraceError("%s: unexpected '%s'" % (self.where(), value))

    def declaration(self):
        direction = self.take()[1]
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.identifier()
            if bounds:
                self.ranges[name] = bounds
            if direction != "wire":
                self.port_direction[name] = direction
                for bit in self.whole(name):
                    if direction == "input":
                        self.drivers[bit].append(("port", name))
                    elif direction == "output":
                        self.loads[bit].append(("port", name))
                    else:
                        raise TraceError("%s: inout port %s" % (self.where(), name))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def whole(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]

    def expression(self):
        """Bits of a connection, most significant first."""
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.peek()[1] == "}":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] != "[":
            return self.whole(name)
        self.take("[")
        high = int(self.take()[1])
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        self.take("]")
        return ["%s[%d]" % (name, high)]

    def assignment(self):
        self.take("assign")
        targets = self.expression()
        self.take("=")
        sources = self.expression()
        self.take(";")
        if len(targets) != len(sources):
            raise TraceError("%s: assignment of %d bits to %d" % (self.where(), len(sources), len(targets)))
        for target, source in zip(targets, sources):
            self.drivers[target].append(("assign", source))
            self.assign_source[target] = source

    def instance(self):
        master = self.identifier()
        name = self.identifier()
        if master not in self.lef:
            raise TraceError("%s: %s has no LEF view" % (self.where(), master))
        directions = self.lef[master]
        self.masters[name] = master
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
            if pin not in directions:
                raise TraceError("%s: %s has no pin %s" % (self.where(), master, pin))
            for position, bit in enumerate(bits):
                pin_bit = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - position)
                self.pins[name][pin_bit] = bit
                if directions[pin] == "OUTPUT":
                    self.drivers[bit].append((name, pin_bit))
                else:
                    self.loads[bit].append((name, pin_bit))
        self.take(")")
        self.take(";")


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

class Tracer:

    def __init__(self, netlist):
        self.netlist = netlist
        self.clock_cache = {}
        self.enable_cache = {}

    def source(self, net):
        """The one driver of a net, or a TraceError naming what is wrong."""
        if net.startswith("1'b"):
            raise TraceError("tied to %s" % net)
        drivers = self.netlist.drivers.get(net, [])
        if not drivers:
            raise TraceError("net %s has no driver" % net)
        if len(drivers) > 1:
            raise TraceError("net %s has %d drivers" % (net, len(drivers)))
        return drivers[0]

    def through_repeaters(self, net, allow_clock_gate=False):
        """Follows a net back through buffers, inverters and assignments.

        Returns the first other driver, the net it drives, and the inverters
        and buffers passed.
        """
        inverters = 0
        buffers = 0
        for _ in range(1000000):
            driver = self.source(net)
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "port":
                return driver, net, inverters, buffers
            inst, pin = driver
            master = self.netlist.masters[inst]
            if BUFFER.match(master) or INVERTER.match(master):
                if INVERTER.match(master):
                    inverters += 1
                else:
                    buffers += 1
                net = self.netlist.pins[inst].get("A")
                if net is None:
                    raise TraceError("%s (%s) has no input" % (plain(inst), master))
                continue
            if allow_clock_gate and CLOCK_GATE.match(master) and pin == "GCLK":
                net = self.netlist.pins[inst].get("CLK")
                if net is None:
                    raise TraceError("clock gate %s has no clock" % plain(inst))
                continue
            return driver, net, inverters, buffers
        raise TraceError("a loop through repeaters at %s" % net)

    def clock_of(self, inst):
        """Clock port of a flop and whether it sees the falling edge."""
        net = self.netlist.pins[inst].get("CLK")
        if net is None:
            return None, "no clock"
        if net not in self.clock_cache:
            try:
                driver, _, inversions, _ = self.through_repeaters(net, allow_clock_gate=True)
                if driver[0] != "port":
                    master = self.netlist.masters[driver[0]]
                    self.clock_cache[net] = (None, "clock from %s (%s)" % (plain(driver[0]), master))
                else:
                    self.clock_cache[net] = (driver[1], inversions % 2)
            except TraceError as error:
                self.clock_cache[net] = (None, "clock %s" % error)
        port, detail = self.clock_cache[net]
        if port is not None and FALLING_SCAN_FLOP.match(self.netlist.masters[inst]):
            detail ^= 1
        return port, detail

    def enable_fault(self, inst):
        """Why the scan enable of a flop or clock gate is not scan_en, or None."""
        net = self.netlist.pins[inst].get("SE")
        if net is None:
            return "SE is open"
        if net not in self.enable_cache:
            try:
                driver, _, inversions, _ = self.through_repeaters(net)
                if driver != ("port", SCAN_ENABLE):
                    fault = "SE from %s" % (driver[1] if driver[0] == "port" else
                                            "%s (%s)" % (plain(driver[0]), self.netlist.masters[driver[0]]))
                elif inversions % 2:
                    fault = "SE from scan_en inverted"
                else:
                    fault = None
            except TraceError as error:
                fault = "SE " + str(error)
            self.enable_cache[net] = fault
        return self.enable_cache[net]

    def idle_spare(self, inst):
        """True for a spare flop or clock gate whose every input is tied in its island."""
        match = SPARE.match(plain(inst))
        if not match:
            return False
        master = self.netlist.masters[inst]
        if not (SCAN_FLOP.match(master) or CLOCK_GATE.match(master)):
            return False
        inputs = ("CLK", "D", "SI", "SE") if SCAN_FLOP.match(master) else ("CLK", "ENA", "SE")
        for pin in inputs:
            net = self.netlist.pins[inst].get(pin)
            drivers = self.netlist.drivers.get(net, []) if net else []
            if len(drivers) != 1 or drivers[0][0] in ("port", "assign"):
                return False
            tie = drivers[0][0]
            if not TIE.match(self.netlist.masters[tie]) or \
                    not plain(tie).startswith("spare_%s_tie" % match.group(1)):
                return False
        return True

    def chain(self, index):
        """Flops from scan_in[index] to scan_out[index], with the repeaters between."""
        net = "scan_out[%d]" % index
        flops = []
        seen = set()
        inverters = 0
        buffers = 0
        while True:
            driver, net, inverted, buffered = self.through_repeaters(net)
            inverters += inverted
            buffers += buffered
            if driver[0] == "port":
                if driver[1] != "scan_in" or net != "scan_in[%d]" % index:
                    raise TraceError("runs back to input %s, not scan_in[%d]" % (net, index))
                break
            inst, pin = driver
            master = self.netlist.masters[inst]
            if not SCAN_FLOP.match(master) or pin != "QN":
                raise TraceError("passes through %s.%s (%s)" % (plain(inst), pin, master))
            if inst in seen:
                raise TraceError("meets %s twice" % plain(inst))
            seen.add(inst)
            flops.append(inst)
            net = self.netlist.pins[inst].get("SI")
            if net is None:
                raise TraceError("SI of %s is open" % plain(inst))
        flops.reverse()
        return flops, buffers, inverters


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def counted(count, noun="flop"):
    return "%d %s%s" % (count, noun, "" if count == 1 else "s")


def trace(arguments):
    config = read_config(arguments.config)
    chains = int(config.get("SCAN_CHAINS", "0"))
    domains = config.get("SCAN_CHAIN_DOMAINS", "").split()
    if chains <= 0 or len(domains) != chains:
        raise TraceError("%s gives %d chains and %d domains" % (arguments.config, chains, len(domains)))
    unknown = [domain for domain in domains if domain not in DOMAIN_CLOCKS]
    if unknown:
        raise TraceError("unknown domain %s in %s" % (unknown[0], arguments.config))

    netlist = Netlist(arguments.netlist, read_lef_pins(arguments.lef))
    for port in ("scan_in", "scan_out", SCAN_ENABLE):
        if port not in netlist.port_direction:
            raise TraceError("%s has no port %s" % (arguments.netlist, port))
    tracer = Tracer(netlist)

    problems = []
    rows = []
    orders = []
    chained = {}
    for index in range(chains):
        expected_clock = DOMAIN_CLOCKS[domains[index]]
        try:
            flops, buffers, inverters = tracer.chain(index)
        except TraceError as error:
            problems.append("chain %d %s" % (index, error))
            rows.append((index, expected_clock, 0, "-", "-", "-", "-", "no chain"))
            orders.append((index, [], None))
            continue

        faults = []
        if not flops:
            faults.append("holds no flop")
        clocks = defaultdict(int)
        falling = 0
        for flop in flops:
            port, detail = tracer.clock_of(flop)
            if port is None:
                faults.append("flop %s, %s" % (plain(flop), detail))
                continue
            clocks[port] += 1
            falling += detail
            if flop in chained:
                faults.append("%s is also on chain %d" % (plain(flop), chained[flop]))
            chained[flop] = index
        foreign = {port: count for port, count in clocks.items() if port != expected_clock}
        for port, count in sorted(foreign.items()):
            faults.append("has %s on %s, %s planned" % (counted(count), port, expected_clock))
        if falling:
            faults.append("has %s on the falling edge" % counted(falling))
        for fault in faults[:5]:
            problems.append("chain %d %s" % (index, fault))
        if len(faults) > 5:
            problems.append("chain %d and %d more faults" % (index, len(faults) - 5))
        # Every scan flop has only QN, so each one inverts too.
        parity = (len(flops) + inverters) % 2
        rows.append((index, expected_clock, len(flops), buffers, inverters, parity, falling,
                     "ok" if not faults else "fault"))
        orders.append((index, flops, parity))

    # Every scan flop on a chain, every enable from scan_en, no other flop.
    # Spare flops and clock gates stay off the chains only while every input
    # is tied in their own island; a spare that a change has wired in counts
    # as any other flop or gate.
    idle = {inst for inst in netlist.masters if tracer.idle_spare(inst)}
    scan_flops = [inst for inst, master in netlist.masters.items()
                  if SCAN_FLOP.match(master) and inst not in idle]
    unchained = [inst for inst in scan_flops if inst not in chained]
    if unchained:
        problems.append("%s on no chain, first %s" % (counted(len(unchained), "scan flop"),
                                                       plain(sorted(unchained)[0])))
    plain_flops = [inst for inst, master in netlist.masters.items() if OTHER_FLOP.match(master)]
    if plain_flops:
        problems.append("%s without scan, first %s" % (counted(len(plain_flops)), plain(sorted(plain_flops)[0])))
    enable_faults = []
    for inst, master in netlist.masters.items():
        if (SCAN_FLOP.match(master) or CLOCK_GATE.match(master)) and inst not in idle:
            fault = tracer.enable_fault(inst)
            if fault:
                enable_faults.append((plain(inst), fault))
    if enable_faults:
        first = sorted(enable_faults)[0]
        problems.append("%s not from scan_en, first %s with %s" % (
            counted(len(enable_faults), "scan enable"), first[0], first[1]))

    idle_flops = sum(1 for inst in idle if SCAN_FLOP.match(netlist.masters[inst]))
    return chains, rows, orders, problems, len(scan_flops), (idle_flops, len(idle) - idle_flops)


def write_outputs(arguments, chains, orders):
    # One word a chain for the testbench, its length times two plus its parity.
    # A chain that does not run from its own scan_in is written as 0. One with
    # a flop on a foreign clock or edge is still shifted, to show the effect.
    words = ["0"] * chains
    for index, flops, parity in orders:
        if parity is not None:
            words[index] = "%x" % (len(flops) * 2 + parity)
    with open(arguments.expect, "w") as handle:
        handle.write("\n".join(words) + "\n")
    if arguments.order:
        with open(arguments.order, "w") as handle:
            for entry in orders:
                handle.write("chain %d\n" % entry[0])
                for position, flop in enumerate(entry[1]):
                    handle.write("  %5d %s\n" % (position, plain(flop)))


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a flat netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="make file with SCAN_CHAINS and SCAN_CHAIN_DOMAINS")
    parser.add_argument("--expect", required=True, help="chain lengths and parities for the testbench")
    parser.add_argument("--order", help="flops of every chain in shift order")
    arguments = parser.parse_args()

    try:
        chains, rows, orders, problems, scan_flops, idle = trace(arguments)
        write_outputs(arguments, chains, orders)
    except (TraceError, OSError, ValueError) as error:
        print("%s: the trace could not run: %s FAIL" % (KEY, error))
        return 2

    print("%-5s  %-9s  %6s  %7s  %9s  %6s  %7s  %s" % (
        "chain", "clock", "flops", "buffers", "inverters", "parity", "falling", "state"))
    for row in rows:
        print("%5d  %-9s  %6s  %7s  %9s  %6s  %7s  %s" % row)
    for problem in problems:
        print("%s: %s" % (KEY, problem))
    if sum(idle):
        print("%s: %s and %s off the chains, every input tied in its island" % (
            KEY, counted(idle[0], "idle spare flop"), counted(idle[1], "idle spare clock gate")))
    lengths = [row[2] for row in rows if row[-1] == "ok"]
    print("%s: %d of %d chains clean, %d to %d flops, %d scan flops, %s %s" % (
        KEY, len(lengths), chains, min(lengths, default=0), max(lengths, default=0),
        scan_flops, counted(len(problems), "fault"), "FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
