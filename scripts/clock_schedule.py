#!/usr/bin/env python3
# =============================================================================
# clock_schedule.py : clock latencies of a layout against the schedule
# =============================================================================

import argparse
import math
import os
import statistics
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
PLATFORM_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

INSERTION_LIMIT = {"core_clk": 350.0, "rx_clk": 300.0, "hclk": 300.0}
UNSCHEDULED_SKEW = 80.0
GROUP_WINDOW = 15.0
PORT_SPREAD = 30.0

# Scheduled core_clk groups: name, sink test, SS offset from L0 in ps
GROUPS = (
    ("spill macros", lambda sink: sink["kind"] == "macro" and sink["pin"].startswith("u_spill.u_bank"), -80.0),
    ("prefetch registers", lambda sink: sink["kind"] == "register" and sink["pin"].startswith("u_prefetch."), -40.0),
    ("merge registers", lambda sink: sink["kind"] == "register" and sink["pin"].startswith("u_merge2."), 0.0),
    ("port registers", lambda sink: sink["port"], 0.0),
)


class Report:
    def __init__(self):
        self.lines = []
        self.misses = 0

    def row(self, text):
        self.lines.append(text)

    def check(self, passed, text):
        self.lines.append(f"{'pass' if passed else 'MISS'}  {text}")
        if not passed:
            self.misses += 1


COLUMNS = ["clock", "pin", "kind", "port", "latency_ps"]


def read_latencies(table):
    if not table.is_file():
        sys.exit(f"clock_schedule.py: no latency table at {table}")
    sinks = []
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"clock_schedule.py: {table}: header {header} is not {COLUMNS}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                clock, pin, kind, port, latency = fields
                latency = float(latency)
            except ValueError:
                sys.exit(f"clock_schedule.py: {table}:{number}: unparsed line {line.rstrip()!r}")

            # A negative or infinite arrival is no clock edge, so it stops the check like any unparsed line.
            if not clock or not pin or kind not in ("register", "macro") or port not in ("0", "1") \
                    or not math.isfinite(latency) or latency < 0.0:
                sys.exit(f"clock_schedule.py: {table}:{number}: unparsed line {line.rstrip()!r}")
            sinks.append({"clock": clock, "pin": pin, "kind": kind, "port": port == "1", "latency": latency})
    return sinks


def measure(args, corner, out_dir):
    table = out_dir / f"clock_latencies_{corner}.tsv"
    table.unlink(missing_ok=True)
    env = dict(os.environ,
               PLATFORM_DIR=str(PLATFORM_DIR),
               SCHEDULE_CORNER=corner,
               SCHEDULE_DEF=str(Path(args.layout).resolve()),
               SCHEDULE_SDC=str(Path(args.sdc).resolve()),
               SCHEDULE_SPEF=str(Path(args.spef[corner]).resolve()) if corner in args.spef else "",
               SCHEDULE_OUT=str(table))
    log = out_dir / f"clock_latencies_{corner}.log"
    command = ["openroad", "-no_init", "-exit", "-threads", str(args.threads),
               str(PROJECT / "scripts" / "clock_latencies.tcl")]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not table.exists():
        sys.exit(f"clock_schedule.py: openroad failed at {corner}, see {log}")
    return read_latencies(table)


def summary(values):
    return f"mean {statistics.fmean(values):6.1f}  min {min(values):6.1f}  max {max(values):6.1f}  n {len(values)}"


def classify(sinks):
    members = {name: [] for name, _, _ in GROUPS}
    unscheduled = []
    for sink in sinks:
        if sink["clock"] != "core_clk":
            continue
        for name, test, _ in GROUPS:
            if test(sink):
                members[name].append(sink)
                break
        else:
            unscheduled.append(sink["latency"])
    return members, unscheduled


def judge(corner, sinks, scale, report):
    report.row(f"== {corner}")
    clocks = sorted({sink["clock"] for sink in sinks})
    for clock, limit in INSERTION_LIMIT.items():
        latencies = [sink["latency"] for sink in sinks if sink["clock"] == clock]
        if not latencies:
            report.check(False, f"{clock}: no sinks found")
            continue
        report.check(max(latencies) <= limit,
                     f"{clock} insertion delay {max(latencies):.1f} ps (at most {limit:.0f}); {summary(latencies)}")

    members, unscheduled = classify(sinks)
    if not unscheduled:
        report.check(False, "core_clk: no unscheduled sinks, so L0 is undefined")
        return None
    level = statistics.fmean(unscheduled)
    skew = max(unscheduled) - min(unscheduled)
    report.row(f"      L0 (mean of the unscheduled core_clk sinks) {level:.1f} ps, offsets scaled by {scale:.3f}")
    report.check(skew <= UNSCHEDULED_SKEW,
                 f"unscheduled core_clk skew {skew:.1f} ps (at most {UNSCHEDULED_SKEW:.0f}); {summary(unscheduled)}")

    for name, _, offset in GROUPS:
        values = members[name]
        if not values:
            report.check(False, f"{name}: no sinks found")
            continue
        target = level + offset * scale
        latencies = [sink["latency"] for sink in values]
        worst = max(values, key=lambda sink: abs(sink["latency"] - target))
        outside = sum(abs(latency - target) > GROUP_WINDOW for latency in latencies)
        report.check(outside == 0,
                     f"{name} worst sink {worst['pin']} {worst['latency']:.1f} ps against {target:.1f}, "
                     f"offset {worst['latency'] - target:+.1f} (within {GROUP_WINDOW:.0f}), {outside} outside; "
                     f"{summary(latencies)}  spread {max(latencies) - min(latencies):.1f}")

    for clock in clocks:
        values = [sink["latency"] for sink in sinks if sink["clock"] == clock and sink["port"]]
        if not values:
            report.check(False, f"{clock} port registers: none found")
            continue
        mean = statistics.fmean(values)
        spread = max(abs(value - mean) for value in values)
        report.check(spread <= PORT_SPREAD,
                     f"{clock} port registers within {spread:.1f} ps of their mean (at most {PORT_SPREAD:.0f}); {summary(values)}")
    return level


def main():
    parser = argparse.ArgumentParser(description="Measure the clock tree against the schedule.")
    parser.add_argument("--def", dest="layout", required=True, help="routed layout")
    parser.add_argument("--sdc", default=str(PROJECT / "flow" / "constraints" / "func.sdc"))
    parser.add_argument("--spef", nargs="*", default=[], metavar="CORNER=FILE",
                        help="parasitics by corner; extracted from the layout where absent")
    parser.add_argument("--out", required=True, help="folder for the report and latency tables")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if not Path(args.layout).is_file():
        sys.exit(f"clock_schedule.py: no layout at {args.layout}")
    spef = {}
    for item in args.spef:
        corner, _, name = item.partition("=")
        if corner not in ("SS", "FF") or corner in spef or not Path(name).is_file():
            sys.exit(f"clock_schedule.py: --spef {item} is not SS or FF with an existing file")
        spef[corner] = name
    args.spef = spef

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    report = Report()

    # FF offsets are the SS ones scaled by the measured ratio of the trees' delays.
    slow = measure(args, "SS", out_dir)
    slow_level = judge("SS", slow, 1.0, report)
    fast = measure(args, "FF", out_dir)
    fast_unscheduled = classify(fast)[1]
    scale = statistics.fmean(fast_unscheduled) / slow_level if slow_level and fast_unscheduled else 0.0
    judge("FF", fast, scale, report)

    report.row(f"{report.misses} misses")
    text = "\n".join(report.lines) + "\n"
    (out_dir / "clock_schedule.rpt").write_text(text)
    print(text, end="")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
