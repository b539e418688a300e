#!/usr/bin/env python3
# Clock schedule of the flat hierarchy

import argparse
import csv
import fnmatch
import os
import re
import subprocess
import sys
import time
from pathlib import Path

INSERTION_LIMIT_PS = 600.0
OFFSET_TOLERANCE_PS = 15.0
SKEW_LIMIT_PS = {"core_clk": 100.0}
OTHER_SKEW_LIMIT_PS = 80.0

# Planned mean of the core_clk and cfg_clk registers at every level: the
# partition's 270 ps tree plus the top's 270 ps route, or the top's own 540 ps.
# The ch_clk plan is the partition's 240 ps tree below its pin, the planned
# mean that the top's SDC uses as well, since the top's route to that pin has
# a cap of 60 ps and no planned figure.
PLANNED_MEAN_PS = {"core_clk": 540.0, "cfg_clk": 540.0,
                   "ch_clk0": 240.0, "ch_clk1": 240.0, "ch_clk2": 240.0, "ch_clk3": 240.0}
CORNERS = ["ss", "ff"]


def say(message):
    print(f"schedule: {message}", flush=True)


class ScheduleError(Exception):
    pass


def measure(corner, out_dir, timeout, without_tree, threads):
    table = out_dir / f"latency_{corner}.csv"
    table.unlink(missing_ok=True)
    log = out_dir / f"latency_{corner}.log"
    env = dict(os.environ, FLAT_CORNER=corner, FLAT_MODE="func", FLAT_CLOCKS="propagated",
               SCHEDULE_CSV=str(table))
    if without_tree:
        env["SCHEDULE_WITHOUT_TREE"] = "1"
    say(f"{corner}: reading the flat hierarchy (log {log})")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["sta", "-threads", str(threads), "-no_init", "-no_splash", "-exit",
                                     "scripts/clock/latencies.tcl"],
                                    stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ScheduleError(f"sta timed out after {timeout} s at {corner}")
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("schedule:"):
            print(f"  {line}", flush=True)
    if result.returncode != 0 or not table.exists():
        raise ScheduleError(f"sta failed at {corner}, see {log}")
    tree = re.search(r"^schedule: (\d+) clock tree buffers", text, re.M)
    if not tree:
        raise ScheduleError(f"no clock tree count in {log}")
    rows = list(csv.DictReader(open(table)))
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


def main():
    parser = argparse.ArgumentParser(description="Clock insertion, skew and offsets against the plan")
    parser.add_argument("--out", default="build/h_own/clock")
    parser.add_argument("--schedule", help="skew schedule to write (default OUT/dcmp_top.skew_schedule.csv)")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--without-tree", action="store_true",
                        help="measure a design without a clock tree; the verdict stays FAIL")
    args = parser.parse_args()

    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    schedule = Path(args.schedule or out_dir / "dcmp_top.skew_schedule.csv")
    started = time.time()
    failures = []
    try:
        # Measure every clock pin at both corners, one session each
        latency = {}
        offsets = []
        for corner in CORNERS:
            rows, tree_cells, offsets = measure(corner, out_dir, args.timeout, args.without_tree, args.threads)
            if tree_cells == 0:
                failures.append((f"clock_schedule/tree/{corner}", "no clock tree"))
            for row in rows:
                clocks = row["clocks"].split()
                latency.setdefault(row["pin"], {})[corner] = (clocks, row["kind"], float(row["max_ps"]))
        say(f"{len(latency)} clock pins, {len(offsets)} scheduled offset patterns")

        # Give every pin its clock and planned latency. A pin with no clock
        # or two is still written, with no plan, so that the schedule shows it.
        endpoints = []
        unplanned = []
        for pin, corners in sorted(latency.items()):
            if set(corners) != set(CORNERS):
                raise ScheduleError(f"{pin} was measured at one corner only")
            clocks, kind, _ = corners["ss"]
            offset = planned_offset(pin, offsets)
            planned = PLANNED_MEAN_PS.get(clocks[0]) if len(clocks) == 1 else None
            if planned is None:
                failures.append(("clock_schedule/clocks", f"{pin} has clocks {' '.join(clocks) or 'none'}"))
                unplanned.append(("+".join(clocks) or "none", level_of(pin), kind, pin, None, offset,
                                  corners["ss"][2], corners["ff"][2]))
                continue
            if offset is not None:
                planned += offset
            endpoints.append((clocks[0], level_of(pin), kind, pin, planned, offset,
                              corners["ss"][2], corners["ff"][2]))

        # Write the skew schedule
        with open(schedule, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["clock", "level", "kind", "pin", "planned_ps", "offset_ps", "tolerance_ps",
                             "ss_ps", "ff_ps"])
            for clock, level, kind, pin, planned, offset, slow, fast in sorted(endpoints + unplanned):
                scheduled = offset is not None
                writer.writerow([clock, level, kind, pin, "" if planned is None else f"{planned:.1f}",
                                 f"{offset:.1f}" if scheduled else "",
                                 f"{OFFSET_TOLERANCE_PS:.1f}" if scheduled else "",
                                 f"{slow:.1f}", f"{fast:.1f}"])
        say(f"wrote {schedule}, {len(endpoints) + len(unplanned)} clock pins")

        for index, corner in enumerate(CORNERS):
            column = 6 + index

            # Check the insertion delay, offsets included
            worst = max(endpoints, key=lambda item: item[column])
            text = f"{corner}: latest clock pin {worst[column]:.1f} ps ({worst[3]}), limit {INSERTION_LIMIT_PS:.0f}"
            if worst[column] > INSERTION_LIMIT_PS:
                failures.append((f"clock_schedule/insertion/{corner}", f"{worst[column]:.1f} ps"))
                say(f"FAIL  {text}")
            else:
                say(f"ok    {text}")

            # Check skew beyond the scheduled offsets, and print each level's mean
            for clock in sorted({item[0] for item in endpoints}):
                members = [item for item in endpoints if item[0] == clock]
                spread = [item[column] - (item[5] or 0.0) for item in members]
                skew = max(spread) - min(spread)
                limit = SKEW_LIMIT_PS.get(clock, OTHER_SKEW_LIMIT_PS)
                for level in sorted({item[1] for item in members}):
                    values = [item[column] for item in members if item[1] == level]
                    say(f"{corner}: {clock} {level} mean {sum(values) / len(values):.1f} ps over {len(values)} pins")
                text = f"{corner}: {clock} skew {skew:.1f} ps over {len(members)} pins, limit {limit:.0f}"
                if skew > limit:
                    failures.append((f"clock_schedule/skew/{clock}/{corner}", f"{skew:.1f} ps"))
                    say(f"FAIL  {text}")
                else:
                    say(f"ok    {text}")

            # Compare the scheduled offsets with their plan
            late = [(abs(item[column] - item[4]), item[3]) for item in endpoints if item[5] is not None]
            if late:
                miss, pin = max(late)
                text = f"{corner}: {len(late)} offsets, worst {miss:.1f} ps from plan ({pin})"
                if miss > OFFSET_TOLERANCE_PS:
                    failures.append((f"clock_schedule/offsets/{corner}", f"{miss:.1f} ps"))
                    say(f"FAIL  {text}")
                else:
                    say(f"ok    {text}")
            else:
                say(f"{corner}: no scheduled offsets")
    except (ScheduleError, OSError, ValueError, KeyError) as error:
        say(f"error: {error}")
        say("FAIL")
        return 1

    seconds = time.time() - started
    if failures:
        for key, figure in failures[:20]:
            say(f"pending {key} {figure}")
        say(f"FAIL: {len(failures)} items ({seconds:.0f} s)")
        return 1
    say(f"PASS ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
