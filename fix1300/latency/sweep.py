#!/usr/bin/env python3
# ==============================================================================
# sweep.py
# Read latency carried at 8K60 by pixel lane count (specification 3.3)
# ==============================================================================
#
# Runs the latency_8k test of fix1300/latency/bench.patch on release 1.5's RTL
# at two, three and four lanes, at the release clocks, and writes what it
# finds to OUT/summary.txt:
#
# * the longest latency L at which every frame is whole, with the fabric
#   returning each burst at the latest cycle within L (+deadline=L),
# * the issue-free and broken frames at the latencies of the table in
#   specification 3.3,
# * at two lanes, the largest compositor stall that a line absorbs at four
#   points of the line, the budget terms of the two-lane derivation and the
#   cycles that the compositor loses in each line for L above the budget.
#
# Usage: sweep.py OUT RTL_FILES BENCH_FILES TOP2 TOP4
#   RTL_FILES and BENCH_FILES are space-separated lists, the three-lane top
#   among the RTL files. TOP2 and TOP4 are copies of the top with LANES
#   defaults 2 and 4. Simulations run through 'make sim', three at a time
#   on cores 0-3, 4-7 and 8-11.
#
# Any simulation that ends without its LATENCY line, and any figure that the
# probes do not give, stops the script with exit status 1.

import collections
import concurrent.futures
import os
import re
import subprocess
import sys

CLOCKS = "+period_ns=0.851 +pix_period_ns=1.6835 +ring_period_ns=5.0"
CORE_NS = 0.851
GROUPS = 1920                      # display groups of an active line
CORE_SETS = ["0-3", "4-7", "8-11"]
OVERLAY1 = 5                       # the port that requests second


class SweepError(Exception):
    pass


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: sweep.py OUT RTL_FILES BENCH_FILES TOP2 TOP4")
    out, rtl, bench, top2, top4 = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    rtl = rtl.split()
    bench = bench.split()
    tops = {2: top2, 3: None, 4: top4}
    try:
        Sweep(out, rtl, bench, tops).run()
    except SweepError as error:
        print("latency sweep: FAIL, %s" % error)
        sys.exit(1)


class Sweep:
    def __init__(self, out, rtl, bench, tops):
        self.out = out
        self.rtl = rtl
        self.bench = bench
        self.tops = tops
        self.lines = []
        self.pool = concurrent.futures.ThreadPoolExecutor(max_workers=len(CORE_SETS))
        self.free = list(CORE_SETS)
        self.cache = {}

    # --------------------------------------------------------------------------
    # Simulations
    # --------------------------------------------------------------------------

    def files(self, lanes):
        if self.tops[lanes] is None:
            return self.rtl
        return [f for f in self.rtl if not f.endswith("/orizaba_vmf.sv")] + [self.tops[lanes]]

    def simulate(self, name, lanes, plusargs):
        """Runs one simulation and returns its log's text."""
        if name in self.cache:
            return self.cache[name]
        cores = self.free.pop()
        try:
            folder = os.path.join(self.out, name)
            command = ["taskset", "-c", cores, "make", "--no-print-directory", "sim",
                       "RTL_FILES=" + " ".join(self.files(lanes)),
                       "BENCH_FILES=" + " ".join(self.bench),
                       "SIM_DIR=" + folder,
                       "SIM_PLUSARGS=+test=latency_8k %s %s" % (CLOCKS, plusargs)]
            if lanes != 3:
                command.append("SIM_PARAMS=LANES=%d" % lanes)
            result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        finally:
            self.free.append(cores)
        log_path = os.path.join(folder, "sim.log")
        if not os.path.exists(log_path):
            raise SweepError("%s: no simulation log" % name)
        text = open(log_path).read()
        summary = re.search(r"^LATENCY (\d) lanes: (\d+) of (\d+) frames whole", text, re.M)
        if summary is None or result.returncode not in (0, 2):
            raise SweepError("%s: the run ended without its LATENCY line (exit %d)" % (name, result.returncode))
        if int(summary.group(1)) != lanes:
            raise SweepError("%s: the bench reports %s lanes, %d asked" % (name, summary.group(1), lanes))
        self.cache[name] = text
        return text

    def many(self, jobs):
        """Runs (name, lanes, plusargs) jobs side by side, in order of the list."""
        return list(self.pool.map(lambda job: self.simulate(*job), jobs))

    @staticmethod
    def whole(text):
        summary = re.search(r"^LATENCY \d lanes: (\d+) of (\d+) frames whole", text, re.M)
        return summary.group(1) == summary.group(2)

    @staticmethod
    def breaks(text):
        """First broken line:group of each checked frame."""
        found = re.findall(r"^LINE frame \d+ \(latency_8k\): UNDERFLOW \d, \d+ of \d+ lines broken(?:, line:group (.*))?$",
                           text, re.M)
        return [item.split()[0] if item else "-" for item in found]

    @staticmethod
    def deadline_line(text, latency):
        found = re.search(r"^DEADLINE %d spacing \d+: (\d+) bursts after the frame starts, (\d+) later than the deadline, latest (\d+)"
                          % latency, text, re.M)
        if found is None:
            raise SweepError("no DEADLINE line for %d" % latency)
        return int(found.group(1)), int(found.group(2)), int(found.group(3))

    def deadline(self, lanes, latency, extra=""):
        name = "l%d_d%d%s" % (lanes, latency, "_probe" if "probe" in extra else "")
        return name, lanes, "+deadline=%d %s" % (latency, extra)

    # --------------------------------------------------------------------------
    # Steps
    # --------------------------------------------------------------------------

    def say(self, text=""):
        print(text)
        self.lines.append(text)

    def run(self):
        self.say("# Read latency at 8K60 by lane count (fix1300/latency/sweep.py)")
        self.say("# latency_8k test, release 1.5 RTL, clk_core 0.851 ns, clk_pix 1.6835 ns, clk_ring 5.0 ns")
        self.say()
        self.longest()
        self.table()
        self.stall_limit()
        self.terms()
        self.losses()
        with open(os.path.join(self.out, "summary.txt"), "w") as handle:
            handle.write("\n".join(self.lines) + "\n")

    def longest(self):
        self.say("## Longest latency with every frame whole (deadline fabric)")
        for lanes in (2, 3, 4):
            low, high = 280, 360
            low_text, high_text = self.many([self.deadline(lanes, low), self.deadline(lanes, high)])
            if not self.whole(low_text) or self.whole(high_text):
                raise SweepError("%d lanes: %d must be whole and %d broken" % (lanes, low, high))
            while high - low > 1:
                # three trial points a round, one for each core set
                points = sorted({low + (high - low) * k // 4 for k in (1, 2, 3)} - {low, high})
                texts = self.many([self.deadline(lanes, point) for point in points])
                for point, text in zip(points, texts):
                    if self.whole(text):
                        low = max(low, point)
                for point, text in zip(points, texts):
                    if not self.whole(text) and point > low:
                        high = min(high, point)
            text_low = self.simulate(*self.deadline(lanes, low))
            text_high = self.simulate(*self.deadline(lanes, high))
            bursts, late, worst = self.deadline_line(text_low, low)
            self.say("%d lanes: whole up to L = %d, broken at %d (first broken line:group %s); at L = %d, %d bursts "
                     "after the frame starts, %d later than L, latest %d" %
                     (lanes, low, high, " ".join(self.breaks(text_high)), low, bursts, late, worst))
        self.say()

    def table(self):
        self.say("## Frames at the latencies of the table (whole frames of 3; first broken line:group)")
        jobs = [self.deadline(lanes, latency) for latency in (300, 305, 310, 321, 325) for lanes in (2, 3)]
        texts = self.many(jobs)
        for (name, lanes, _), text in zip(jobs, texts):
            latency = int(name.split("_d")[1])
            verdict = "whole" if self.whole(text) else "broken at " + " ".join(self.breaks(text))
            late = self.deadline_line(text, latency)[1]
            self.say("L = %d, %d lanes: %s; bursts later than L after the frame starts: %d" % (latency, lanes, verdict, late))
        self.say()

    def stall_limit(self):
        self.say("## Two lanes: largest forced compositor stall that leaves every line whole (fixed latency 100)")
        for group in (200, 1000, 1900, 1919):
            low, high = 0, 200
            def job(stall):
                return ("l2_stall_%d_%d" % (group, stall), 2,
                        "+fixed=100 +stall_group=%d +stall_cycles=%d" % (group, stall))
            low_text, high_text = self.many([job(low), job(high)])
            if not self.whole(low_text) or self.whole(high_text):
                raise SweepError("stall at group %d: %d must be whole and %d broken" % (group, low, high))
            while high - low > 1:
                points = sorted({low + (high - low) * k // 4 for k in (1, 2, 3)} - {low, high})
                texts = self.many([job(point) for point in points])
                for point, text in zip(points, texts):
                    if self.whole(text):
                        low = max(low, point)
                for point, text in zip(points, texts):
                    if not self.whole(text) and point > low:
                        high = min(high, point)
            self.say("stall at group %d of line 1: whole up to %d cycles, broken at %d" % (group, low, high))
        self.say()

    # --------------------------------------------------------------------------
    # Probe analysis
    # --------------------------------------------------------------------------

    @staticmethod
    def probes(text):
        issues, holds, displays = [], [], []
        reads, writes, requests = [], [], []
        for line in text.splitlines():
            if not line.startswith("P") or len(line) < 3 or line[2] != " ":
                continue
            kind, fields = line[:2], line.split()[1:]
            if kind == "PI":
                issues.append((int(fields[0]), int(fields[1]), int(fields[2])))
            elif kind == "PS":
                holds.append((int(fields[0]), fields[1]))
            elif kind == "PD":
                displays.append(float(fields[0]))
            elif kind == "PR" and int(fields[1]) == OVERLAY1:
                reads.append(int(fields[0]))
            elif kind == "PW" and int(fields[1]) == OVERLAY1:
                writes.append(int(fields[0]))
            elif kind == "PA" and int(fields[1]) == OVERLAY1:
                requests.append(int(fields[0]))
            else:
                continue
        if not issues or not displays or not reads or not requests:
            raise SweepError("a probe run printed no probes")
        return issues, holds, displays, reads, writes, requests

    @staticmethod
    def mode(values, what):
        if not values:
            raise SweepError("no samples of %s" % what)
        return collections.Counter(values).most_common(1)[0][0]

    def terms(self):
        self.say("## Two lanes: terms of the budget (probes of overlay 1, port 5)")
        fixed, at_budget = self.many([("l2_fixed100_probe", 2, "+fixed=100 +probe"),
                                      self.deadline(2, 300, "+probe")])
        _, _, _, reads, _, requests = self.probes(fixed)
        steady = range(len(requests) // 4, 3 * len(requests) // 4)
        intervals = [reads[k + 1] - reads[k] for k in range(len(reads) // 4, 3 * len(reads) // 4)]
        spans = [reads[16 * b + 15] - reads[16 * b] for b in steady if 16 * b + 15 < len(reads)]
        after_read = []
        for request in (requests[k] for k in steady):
            before = [read for read in reads if read < request]
            if before:
                after_read.append(request - before[-1])
        ahead = [reads[16 * b] - requests[b] for b in steady if 16 * b < len(reads)]
        interval, span, to_request = (self.mode(intervals, "read intervals"), self.mode(spans, "burst read spans"),
                                      self.mode(after_read, "read to AR"))
        self.say("fixed latency 100: reads every %d cycles, the 16 reads of a burst span %d cycles, AR %d cycles after "
                 "the read before it, a burst's first read %d cycles after its AR" %
                 (interval, span, to_request, self.mode(ahead, "AR to first read")))

        issues, holds, displays, reads, writes, requests = self.probes(at_budget)
        firsts = [(requests[b], reads[16 * b], reads[16 * b - 1]) for b in steady if 16 * b < len(reads)]
        to_read = [first - request - 300 for request, first, _ in firsts]
        # within a line: the first read no more than a burst's reads after the one before
        waits = [first - previous - interval for _, first, previous in firsts if first - previous < span]
        lost = self.line_losses(issues, holds)
        self.say("deadline 300: a burst's first read %d cycles after L; within lines, first reads %d cycles later than "
                 "the read pace (up to %d), compositor cycles lost in active lines %d" %
                 (self.mode(to_read, "L to first read"), self.mode(waits, "first read waits"), max(waits),
                  max(total for total, _ in lost)))

        slack = self.slack(issues, displays)
        start = sum(line[200] for line in slack) / len(slack)
        end = sum(line[GROUPS - 1] for line in slack) / len(slack)
        self.say("deadline 300: display less issue time %.1f cycles at group 200 and %.1f at group 1919, %.1f over a "
                 "whole line" % (start, end, (start - end) * GROUPS / (GROUPS - 1 - 200)))
        self.say()

    def line_losses(self, issues, holds):
        """Cycles in which a plane holds the compositor, for each active line after the first frame."""
        lines = []
        current = None
        for issue in issues:
            if current is None or issue[1] != current[-1][1] or issue[2] < current[-1][2]:
                current = []
                lines.append(current)
            current.append(issue)
        if len(lines) < 8:
            raise SweepError("fewer than two frames of issues")
        result = []
        for line in lines[4:]:
            first, last = line[0][0], line[-1][0]
            columns = [issue[0] for issue in line]
            events = []
            for cycle, value in holds:
                if first < cycle < last and value != "11110":
                    position = line[min(bisect_left(columns, cycle), len(line) - 1)][2] // 4
                    if events and events[-1][2] == cycle - 1:
                        events[-1][1] += 1
                        events[-1][2] = cycle
                    else:
                        events.append([position, 1, cycle])
            result.append((sum(event[1] for event in events), [(event[0], event[1]) for event in events]))
        return result

    @staticmethod
    def slack(issues, displays):
        """Display time less issue time of each display group, in clk_core cycles, for lines after the first frame."""
        lanes_issues = issues[1][2] - issues[0][2]
        per_line = 4 * GROUPS // lanes_issues
        lines = min(len(issues) // per_line, len(displays) // GROUPS)
        result = []
        for line in range(4, lines):
            issued = issues[line * per_line:(line + 1) * per_line]
            shown = displays[line * GROUPS:(line + 1) * GROUPS]
            result.append([shown[group] / CORE_NS - issued[(4 * group + 3) // lanes_issues][0] for group in range(GROUPS)])
        if not result:
            raise SweepError("no line to compare")
        return result

    def losses(self):
        self.say("## Two lanes: compositor cycles lost in each active line after the first frame (deadline fabric)")
        latencies = (300, 301, 302, 303, 304, 305, 310)
        texts = self.many([self.deadline(2, latency, "+probe") for latency in latencies])
        for latency, text in zip(latencies, texts):
            issues, holds = self.probes(text)[:2]
            lost = self.line_losses(issues, holds)
            totals = [total for total, _ in lost]
            points = [len(events) for _, events in lost]
            example = " ".join("%d/%d" % event for event in lost[1][1])
            self.say("L = %d: %s; lost %d to %d cycles a line at %d to %d points; line 2 of frame 2 (group/cycles): %s" %
                     (latency, "whole" if self.whole(text) else "broken", min(totals), max(totals), min(points),
                      max(points), example or "none"))
        self.say()


def bisect_left(values, value):
    low, high = 0, len(values)
    while low < high:
        middle = (low + high) // 2
        if values[middle] < value:
            low = middle + 1
        else:
            high = middle
    return low


if __name__ == "__main__":
    main()
