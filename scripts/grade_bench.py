#!/usr/bin/env python3
import argparse
import os
import re
import sys

SEED_LATENCY_LIMIT = 13  # cycles
BIST_CYCLES_LIMIT = 6000
E5_PAIRS_WANTED = 4
SYMBOL_RATE_MHZ = 5.12  # a channel's symbol rate
ERROR_LINES_SHOWN = 10

FIGURE_LINE = re.compile(r"^FIGURE (\w+) (\S+)$")
RUN_LINE = re.compile(r"^run (\w+), core_clk period (\S+) ns$")


class Run:
    def __init__(self, folder, kind, name):
        self.kind = kind
        self.name = name
        self.label = f"{kind} {name}"
        self.log = os.path.join(folder, kind, name + ".log")
        self.status = os.path.join(folder, kind, name + ".status")
        self.exit = None
        self.seconds = None
        self.lines = None
        self.figures = {}
        self.problems = []

    def read(self, period):
        if os.path.exists(self.status):
            with open(self.status) as handle:
                fields = handle.read().split()
            if len(fields) != 2 or not all(field.isdigit() for field in fields):
                self.problems.append(f"status file {self.status} unreadable")
            else:
                self.exit = int(fields[0])
                self.seconds = int(fields[1]) / 1000.0
        else:
            self.problems.append("did not finish")
        if not os.path.exists(self.log):
            self.problems.append(f"no log {self.log}")
            return
        with open(self.log, errors="replace") as handle:
            self.lines = handle.read().splitlines()

        header = [match for match in map(RUN_LINE.match, self.lines) if match]
        if not header:
            self.problems.append("no run line in the log")
        elif header[0].group(1) != self.name or abs(float(header[0].group(2)) - period) > 0.0005:
            self.problems.append(f"log is of run {header[0].group(1)} at {header[0].group(2)} ns")
        for line in self.lines:
            match = FIGURE_LINE.match(line)
            if match:
                try:
                    self.figures[match.group(1)] = float(match.group(2))
                except ValueError:
                    self.problems.append(f"unparsed figure line: {line}")

    @property
    def bench_pass(self):
        return self.lines is not None and "BENCH PASS" in self.lines and not self.bench_errors

    @property
    def bench_errors(self):
        return [line for line in self.lines or [] if "BENCH ERROR" in line or line == "BENCH FAIL"]

    def judge_bench(self):
        if self.exit is not None and self.exit != 0:
            self.problems.append(f"simulator exit status {self.exit}")
        if self.lines is not None and not self.bench_pass:
            self.problems.append("no BENCH PASS")


def figure(run, name):
    if name not in run.figures:
        run.problems.append(f"no FIGURE {name}")
        return None
    return run.figures[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--probes", default="profiles")
    parser.add_argument("--netlist", default="bist")
    args = parser.parse_args()

    rtl = {name: Run(args.dir, "rtl", name) for name in args.rtl}
    probes = Run(args.dir, "probes", args.probes)
    netlist = Run(args.dir, "netlist", args.netlist)
    bench_runs = list(rtl.values()) + [netlist]
    for run in bench_runs + [probes]:
        run.read(args.period)
    for run in bench_runs:
        run.judge_bench()
    for name in ("workload", "bist"):
        if name not in rtl:
            print(f"grade-bench: the {name} run is not among the RTL runs")
            return 1

    # FIGURES
    rows = []
    symbol_cycles = figure(rtl["workload"], "symbol_cycles")
    line_rate = 1000.0 / (args.period * SYMBOL_RATE_MHZ)
    if symbol_cycles is not None:
        rows.append(("symbol_cycles", f"{symbol_cycles:.2f}", rtl["workload"].label,
                     f"line rate {line_rate:.2f} cycles a symbol, the bench sets no limit"))

    figure(rtl["workload"], "seed_latency_cycles")
    for run in bench_runs:
        value = run.figures.get("seed_latency_cycles")
        if value is None:
            continue
        note = f"at most {SEED_LATENCY_LIMIT}"
        if value > SEED_LATENCY_LIMIT:
            run.problems.append(f"seed latency {value:.0f} cycles over {SEED_LATENCY_LIMIT}")
            note += ", OVER"
        rows.append(("seed_latency_cycles", f"{value:.0f}", run.label, note))

    for run in (rtl["bist"], netlist):
        value = figure(run, "bist_cycles")
        if value is None:
            continue
        note = f"at most {BIST_CYCLES_LIMIT}"
        if value > BIST_CYCLES_LIMIT:
            run.problems.append(f"BIST session {value:.0f} cycles over {BIST_CYCLES_LIMIT}")
            note += ", OVER"
        rows.append(("bist_cycles", f"{value:.0f}", run.label, note))

    # The probe module's own error below four pairs is expected at the grade and ends the run with a
    # nonzero status. Any other error still fails.
    pairs = figure(probes, "e5_window_pairs")
    if pairs is not None:
        rows.append(("e5_window_pairs", f"{pairs:.0f}", probes.label,
                     f"reported, the probe module asks for {E5_PAIRS_WANTED}"))
        if probes.exit not in (None, 0) and pairs >= E5_PAIRS_WANTED:
            probes.problems.append(f"simulator exit status {probes.exit} with all pairs in the window")
        if not probes.bench_pass:
            probes.problems.append("the bench failed in this run, so the count need not cover the whole counts case")

    # REPORT
    print(f"\nbench runs at core_clk {args.period:.3f} ns")
    print(f"{'run':<20} {'verdict':<8} {'exit':>4} {'seconds':>8}")
    for run in bench_runs + [probes]:
        if run is probes:
            verdict = "counted" if not run.problems else "FAIL"
        else:
            verdict = "pass" if not run.problems else "FAIL"
        exit_text = "-" if run.exit is None else str(run.exit)
        seconds = "-" if run.seconds is None else f"{run.seconds:.1f}"
        print(f"{run.label:<20} {verdict:<8} {exit_text:>4} {seconds:>8}")
        for problem in run.problems:
            print(f"    {problem}")
        errors = run.bench_errors if run is not probes else []
        for line in errors[:ERROR_LINES_SHOWN]:
            print(f"    {line}")
        if len(errors) > ERROR_LINES_SHOWN:
            print(f"    and {len(errors) - ERROR_LINES_SHOWN} more lines")

    print(f"\nfigures at core_clk {args.period:.3f} ns")
    for name, value, label, note in rows:
        print(f"{name:<20} {value:>8}  {label:<20} {note}")

    failed = [run.label for run in bench_runs + [probes] if run.problems]
    if failed:
        print(f"\ngrade-bench FAIL: {', '.join(failed)}")
        return 1
    print(f"\ngrade-bench PASS: {len(bench_runs)} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
