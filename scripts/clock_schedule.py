#!/usr/bin/env python3
# Clock schedule of the flat hierarchy

import argparse
import csv
import fnmatch
import os
import re
import statistics
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

INSERTION_LIMIT_PS = 600.0
OFFSET_TOLERANCE_PS = 15.0
SKEW_LIMIT_PS = {"core_clk": 100.0}
OTHER_SKEW_LIMIT_PS = 80.0
PORT_LIMIT_PS = 30.0

# Planned mean of the core_clk and cfg_clk registers at every level: the
# partition's 270 ps tree plus the top's 270 ps route, or the top's own 540 ps.
# The ch_clk plan is the partition's 240 ps tree below its pin, the planned
# mean that the top's SDC uses as well, since the top's route to that pin has
# a cap of 60 ps and no planned figure.
PLANNED_MEAN_PS = {"core_clk": 540.0, "cfg_clk": 540.0,
                   "ch_clk0": 240.0, "ch_clk1": 240.0, "ch_clk2": 240.0, "ch_clk3": 240.0}
SHIFT_CLOCK = "scan_clk"
CORNERS = ["ss", "ff"]
MODES = ["func", "shift"]


def say(message):
    print(f"schedule: {message}", flush=True)


class ScheduleError(Exception):
    pass


@dataclass
class Endpoint:
    clock: str
    level: str
    kind: str
    pin: str
    offset: float | None
    planned: float | None = None
    early: dict = field(default_factory=dict)
    late: dict = field(default_factory=dict)
    port: dict = field(default_factory=dict)

    def middle(self, corner):
        return (self.early[corner] + self.late[corner]) / 2


def measure(mode, corner, out_dir, args):
    table = out_dir / f"latency_{mode}_{corner}.csv"
    log = out_dir / f"latency_{mode}_{corner}.log"
    failed = False
    if args.reuse:
        say(f"{mode} {corner}: reading {table} of an earlier run")
        if not log.exists() or not table.exists():
            raise ScheduleError(f"no {log.name} or {table.name} in {out_dir}")
    else:
        table.unlink(missing_ok=True)
        env = dict(os.environ, FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_CLOCKS="propagated",
                   SCHEDULE_CSV=str(table))
        if args.without_tree:
            env["SCHEDULE_WITHOUT_TREE"] = "1"
        say(f"{mode} {corner}: reading the flat hierarchy (log {log})")
        with open(log, "w") as handle:
            try:
                result = subprocess.run(["sta", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit",
                                         "scripts/clock/latencies.tcl"],
                                        stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise ScheduleError(f"sta timed out after {args.timeout} s in {mode} at {corner}")
        failed = result.returncode != 0 or not table.exists()

    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("schedule:"):
            print(f"  {line}", flush=True)
    if failed:
        raise ScheduleError(f"sta failed in {mode} at {corner}, see {log}")
    tree = re.search(r"^schedule: (\d+) clock tree buffers", text, re.M)
    if not tree:
        raise ScheduleError(f"no clock tree count in {log}")
    if mode == "func" and not re.search(r"^schedule: \d+ port registers", text, re.M):
        raise ScheduleError(f"no port register count in {log}")
    with open(table, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise ScheduleError(f"no clock pins in {table}")
    offsets = [line.split(",") for line in Path(f"{table}.offsets").read_text().split()]
    return rows, int(tree.group(1)), offsets


def level_of(pin):
    found = re.match(r"(u_chan\d)/", pin)
    return found.group(1) if found else "top"


def planned_offset(pin, offsets):
    level = level_of(pin)
    local = pin if level == "top" else pin.split("/", 1)[1]
    for owner, pattern, value in offsets:
        if (owner == "dcmp_top") == (level == "top") and fnmatch.fnmatchcase(local, pattern):
            return float(value)
    return None


def collect(mode, measured, offsets, expected, failures):
    endpoints = []
    others = []
    for pin, corners in sorted(measured.items()):
        if set(corners) != set(CORNERS):
            raise ScheduleError(f"{pin} was measured in {mode} at one corner only")
        clocks, kind = corners["ss"]["clocks"], corners["ss"]["kind"]
        endpoint = Endpoint("+".join(clocks) or "none", level_of(pin), kind, pin, planned_offset(pin, offsets))
        for corner, row in corners.items():
            endpoint.early[corner] = row["early"]
            endpoint.late[corner] = row["late"]
            endpoint.port[corner] = row["port"]
        if len(clocks) == 1 and clocks[0] in expected:
            endpoints.append(endpoint)
        else:
            key = "clock_schedule/clocks" if mode == "func" else f"clock_schedule/clocks/{mode}"
            failures.append((key, f"{pin} has clocks {' '.join(clocks) or 'none'}"))
            if len(others) < 10:
                say(f"FAIL  {mode}: {pin} has clocks {' '.join(clocks) or 'none'}")
            others.append(endpoint)
    if others:
        say(f"{mode}: {len(others)} clock pins without exactly one of {', '.join(sorted(expected))}")
    return endpoints, others


def judge(failures, key, figure, limit, text):
    if figure > limit:
        failures.append((key, f"{figure:.1f} ps"))
        say(f"FAIL  {text}")
    else:
        say(f"ok    {text}")


def check_insertion_and_skew(mode, corner, endpoints, failures):
    tag = "" if mode == "func" else f"{mode}/"

    # Check the insertion delay, offsets included
    worst = max(endpoints, key=lambda item: item.late[corner])
    judge(failures, f"clock_schedule/insertion/{tag}{corner}", worst.late[corner], INSERTION_LIMIT_PS,
          f"{mode} {corner}: latest clock pin {worst.late[corner]:.1f} ps ({worst.pin}), "
          f"limit {INSERTION_LIMIT_PS:.0f}")

    # Check skew beyond the scheduled offsets, and print each level's mean
    for clock in sorted({item.clock for item in endpoints}):
        members = [item for item in endpoints if item.clock == clock]
        spread = [item.late[corner] - (item.offset or 0.0) for item in members]
        skew = max(spread) - min(spread)
        limit = SKEW_LIMIT_PS.get(clock, OTHER_SKEW_LIMIT_PS)
        for level in sorted({item.level for item in members}):
            values = [item.late[corner] for item in members if item.level == level]
            say(f"{mode} {corner}: {clock} {level} mean {statistics.mean(values):.1f} ps over {len(values)} pins")
        judge(failures, f"clock_schedule/skew/{clock}/{corner}", skew, limit,
              f"{mode} {corner}: {clock} skew {skew:.1f} ps over {len(members)} pins, limit {limit:.0f}")


def check_port_registers(corner, endpoints, failures):
    rows = []
    for clock in sorted(PLANNED_MEAN_PS):
        registers = [item for item in endpoints if item.clock == clock and item.kind == "register"]
        at_ports = [item for item in endpoints if item.clock == clock and item.port[corner]]
        if not registers or not at_ports:
            failures.append((f"clock_schedule/port_registers/{clock}/{corner}",
                             f"{len(registers)} registers, {len(at_ports)} port registers"))
            say(f"FAIL  func {corner}: {clock} registers {len(registers)}, port registers {len(at_ports)}")
            continue

        # Hold each port register to the mean arrival of its clock's registers
        mean = statistics.mean(item.middle(corner) for item in registers)
        apart = sorted(((abs(item.middle(corner) - mean), item) for item in at_ports),
                       key=lambda pair: pair[0], reverse=True)
        miss, worst = apart[0]
        over = sum(1 for distance, _ in apart if distance > PORT_LIMIT_PS)
        judge(failures, f"clock_schedule/port_registers/{clock}/{corner}", miss, PORT_LIMIT_PS,
              f"func {corner}: {clock} port registers {len(at_ports)}, worst {miss:.1f} ps from the mean "
              f"of {mean:.1f} ps over {len(registers)} registers ({worst.pin} at {worst.middle(corner):.1f}), "
              f"{over} over {PORT_LIMIT_PS:.0f}")
        for distance, item in apart:
            rows.append([clock, item.level, item.pin, f"{item.middle(corner):.1f}", f"{mean:.1f}",
                         f"{distance:.1f}"])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Clock insertion, skew, offsets and port registers against the plan")
    parser.add_argument("--out", default="build/h_own/clock")
    parser.add_argument("--schedule", help="skew schedule to write (default OUT/dcmp_top.skew_schedule.csv)")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--without-tree", action="store_true",
                        help="measure a design without a clock tree; the verdict stays FAIL")
    parser.add_argument("--reuse", action="store_true",
                        help="judge the tables and logs that an earlier run left in OUT, without running sta")
    args = parser.parse_args()

    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    schedule = Path(args.schedule or out_dir / "dcmp_top.skew_schedule.csv")
    started = time.time()
    failures = []
    try:
        # Measure every clock pin in each mode at both corners, one session each
        measured = {mode: {} for mode in MODES}
        offsets = []
        for mode in MODES:
            for corner in CORNERS:
                rows, tree_cells, offsets = measure(mode, corner, out_dir, args)
                if tree_cells == 0 and mode == "func":
                    failures.append((f"clock_schedule/tree/{corner}", "no clock tree"))
                for row in rows:
                    measured[mode].setdefault(row["pin"], {})[corner] = {
                        "clocks": row["clocks"].split(), "kind": row["kind"],
                        "early": float(row["min_ps"]), "late": float(row["max_ps"]), "port": row["port"] == "1"}
        if set(measured["func"]) != set(measured["shift"]):
            only = sorted(set(measured["func"]) ^ set(measured["shift"]))
            raise ScheduleError(f"{len(only)} clock pins measured in one mode only ({', '.join(only[:3])})")
        say(f"{len(measured['func'])} clock pins, {len(offsets)} scheduled offset patterns")

        # Give every pin its clock and planned latency. A pin with no clock
        # or two is still written, with no plan, so that the schedule shows it.
        endpoints, unplanned = collect("func", measured["func"], offsets, PLANNED_MEAN_PS, failures)
        for item in endpoints:
            item.planned = PLANNED_MEAN_PS[item.clock] + (item.offset or 0.0)

        # Write the skew schedule
        with open(schedule, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["clock", "level", "kind", "pin", "planned_ps", "offset_ps", "tolerance_ps",
                             "ss_ps", "ff_ps"])
            for item in sorted(endpoints + unplanned, key=lambda item: (item.clock, item.level, item.kind, item.pin)):
                scheduled = item.offset is not None
                writer.writerow([item.clock, item.level, item.kind, item.pin,
                                 "" if item.planned is None else f"{item.planned:.1f}",
                                 f"{item.offset:.1f}" if scheduled else "",
                                 f"{OFFSET_TOLERANCE_PS:.1f}" if scheduled else "",
                                 f"{item.late['ss']:.1f}", f"{item.late['ff']:.1f}"])
        say(f"wrote {schedule}, {len(endpoints) + len(unplanned)} clock pins")
        if not endpoints:
            raise ScheduleError("no clock pin has one functional clock")

        port_rows = []
        for corner in CORNERS:
            check_insertion_and_skew("func", corner, endpoints, failures)

            # Compare the scheduled offsets with their plan
            late = [(abs(item.late[corner] - item.planned), item.pin) for item in endpoints if item.offset is not None]
            if late:
                miss, pin = max(late)
                judge(failures, f"clock_schedule/offsets/{corner}", miss, OFFSET_TOLERANCE_PS,
                      f"func {corner}: {len(late)} offsets, worst {miss:.1f} ps from plan ({pin})")
            else:
                say(f"func {corner}: no scheduled offsets")

            rows = check_port_registers(corner, endpoints, failures)
            port_rows += [[corner] + row for row in rows]

        # Refuse an offset on a port register
        for item in endpoints:
            if item.offset is not None and any(item.port.values()):
                failures.append((f"clock_schedule/port_offset/{item.clock}", f"{item.pin} {item.offset:.1f} ps"))
                say(f"FAIL  port register {item.pin} has an offset of {item.offset:.1f} ps")

        # Write the port registers, farthest from the mean first
        port_table = out_dir / "port_registers.csv"
        with open(port_table, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["corner", "clock", "level", "pin", "latency_ps", "mean_ps", "from_mean_ps"])
            writer.writerows(port_rows)
        say(f"wrote {port_table}")

        # Check shift, where scan_clk clocks every pin through the core_clk route
        shifted, _ = collect("shift", measured["shift"], offsets, {SHIFT_CLOCK}, failures)
        if not shifted:
            raise ScheduleError(f"no clock pin has {SHIFT_CLOCK} alone in shift")
        for corner in CORNERS:
            check_insertion_and_skew("shift", corner, shifted, failures)
        shift_table = out_dir / "shift_latency.csv"
        with open(shift_table, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["clock", "level", "kind", "pin", "offset_ps", "ss_ps", "ff_ps"])
            for item in shifted:
                writer.writerow([item.clock, item.level, item.kind, item.pin,
                                 "" if item.offset is None else f"{item.offset:.1f}",
                                 f"{item.late['ss']:.1f}", f"{item.late['ff']:.1f}"])
        say(f"wrote {shift_table}, {len(shifted)} clock pins")
    except (ScheduleError, OSError, ValueError, KeyError) as error:
        say(f"error: {error}")
        say("FAIL")
        return 1

    seconds = time.time() - started
    if failures:
        # Print each key once, since a pin without its clock fails on its own
        keys = {}
        for key, figure in failures:
            keys.setdefault(key, []).append(figure)
        for key, figures in keys.items():
            more = f" and {len(figures) - 1} more" if len(figures) > 1 else ""
            say(f"pending {key} {figures[0]}{more}")
        say(f"FAIL: {len(failures)} items ({seconds:.0f} s)")
        return 1
    say(f"PASS ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
