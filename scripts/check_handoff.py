#!/usr/bin/env python3
# Hand-off checks against the run

import argparse
import csv
import re
import sys
import zlib
from pathlib import Path

SCHEDULE_COLUMNS = ["clock", "level", "kind", "pin", "planned_ps", "offset_ps", "tolerance_ps", "ss_ps", "ff_ps"]
CLOCKS = {"core_clk", "cfg_clk", "ch_clk0", "ch_clk1", "ch_clk2", "ch_clk3"}
LEVELS = {"top", "u_chan0", "u_chan1", "u_chan2", "u_chan3"}
PARTITIONS = ["u_chan0", "u_chan1", "u_chan2", "u_chan3"]
CORNERS = ["ss", "tt", "ff"]
MODES = ["func", "shift"]

# Clock pins of the sequential cells that all_registers lists, and of the SRAMs
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SRAM_PINS = {"fakeram_256x128": ["clk"], "fakeram7_64x21": ["clk"], "fakeregfile_128x64": ["wclk", "rclk"]}


class CheckError(Exception):
    pass


def say(message):
    print(f"handoff: {message}", flush=True)


def read_instances(netlist):
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in netlist.read_text().splitlines():
        found = pattern.match(line)
        if found and found.group(1) not in {"module", "input", "output", "inout", "wire", "assign"}:
            instances.append((found.group(1), found.group(2).lstrip("\\")))
    return instances


def read_ports(netlist, module):
    text = netlist.read_text()
    body = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise CheckError(f"no module {module} in {netlist}")
    ports = set()
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                 body.group(1), re.M):
        for name in (part.strip() for part in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    return ports


def read_lef_pins(lef):
    pins = set()
    supplies = set()
    current = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            current = words[1]
            pins.add(current)
        elif words[:1] == ["USE"] and current and words[1].rstrip(";") in {"POWER", "GROUND"}:
            supplies.add(current)
        elif words[:1] == ["END"] and current and words[1:2] == [current]:
            current = None
    return pins - supplies, supplies


def check_schedule(schedule, handoff):
    with open(schedule, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != SCHEDULE_COLUMNS:
            raise CheckError(f"{schedule} has columns {header}, expected {SCHEDULE_COLUMNS}")
        rows = list(reader)
    if not rows:
        raise CheckError(f"{schedule} has no rows")

    # Check that every row is complete
    for number, row in enumerate(rows, start=2):
        where = f"{schedule.name} line {number}"
        if len(row) != len(SCHEDULE_COLUMNS):
            raise CheckError(f"{where} has {len(row)} fields")
        entry = dict(zip(SCHEDULE_COLUMNS, row))
        if entry["clock"] not in CLOCKS or entry["level"] not in LEVELS or entry["kind"] not in {"register", "sram"}:
            raise CheckError(f"{where}: clock {entry['clock']}, level {entry['level']}, kind {entry['kind']}")
        for column in ["planned_ps", "ss_ps", "ff_ps"]:
            try:
                float(entry[column])
            except ValueError:
                raise CheckError(f"{where}: {column} is '{entry[column]}'")
        if bool(entry["offset_ps"]) != bool(entry["tolerance_ps"]):
            raise CheckError(f"{where}: an offset needs its tolerance")
    scheduled = sum(1 for row in rows if row[5])
    say(f"schedule: {len(rows)} clock pins, {scheduled} with a scheduled offset, every row complete")

    # Compare the pins with the registers and SRAMs of the hand-off netlists
    expected = set()
    for cell, name in read_instances(handoff / "dcmp_top.v"):
        if REGISTER.match(cell):
            expected.add(f"{name}/CLK")
        expected.update(f"{name}/{pin}" for pin in SRAM_PINS.get(cell, []))
    partition = set()
    for cell, name in read_instances(handoff / "dcmp_chan.v"):
        if REGISTER.match(cell):
            partition.add(f"{name}/CLK")
        partition.update(f"{name}/{pin}" for pin in SRAM_PINS.get(cell, []))
    for copy in PARTITIONS:
        expected.update(f"{copy}/{pin}" for pin in partition)
    listed = {row[3] for row in rows}
    missing = sorted(expected - listed)
    extra = sorted(listed - expected)
    if missing or extra:
        raise CheckError(f"schedule and netlists differ: {len(missing)} clock pins not in the schedule "
                         f"({', '.join(missing[:3])}), {len(extra)} not in the netlists ({', '.join(extra[:3])})")
    say(f"schedule: the same {len(expected)} clock pins as the netlists (top and four partitions)")


def check_ports(handoff):
    for level in ["dcmp_chan", "dcmp_top"]:
        ports = read_ports(handoff / f"{level}.v", level)
        pins, supplies = read_lef_pins(handoff / f"{level}.lef")
        if ports != pins:
            raise CheckError(f"{level}: netlist and LEF pins differ: netlist only {sorted(ports - pins)[:5]}, "
                             f"LEF only {sorted(pins - ports)[:5]}")
        if not {"VDD", "VSS"} <= supplies:
            raise CheckError(f"{level}: LEF supply pins {sorted(supplies)}")
        say(f"{level}: {len(ports)} ports in netlist and LEF, supplies {' '.join(sorted(supplies))}")


def check_partition_views(handoff, build):
    built = build / "dcmp_chan"
    if (handoff / "dcmp_chan.lef").read_bytes() != (built / "dcmp_chan.lef").read_bytes():
        raise CheckError(f"dcmp_chan.lef differs from {built / 'dcmp_chan.lef'}, which the top was built on")
    library = re.compile(rb"^library\s*\([^)]*\)", re.M)
    for corner in CORNERS:
        for suffix in ["", "_early"]:
            ours = library.sub(b"library ()", (handoff / f"dcmp_chan_func_{corner}{suffix}.lib").read_bytes(), count=1)
            theirs = library.sub(b"library ()", (built / f"dcmp_chan_{corner}{suffix}.lib").read_bytes(), count=1)
            if ours != theirs:
                raise CheckError(f"dcmp_chan_func_{corner}{suffix}.lib differs from {built}/dcmp_chan_{corner}{suffix}.lib, "
                                 f"which the top was built on")
    say(f"dcmp_chan: LEF and func Liberty, late and early, at {', '.join(CORNERS)} equal the views in {built} "
        f"that the top read")


def check_early_views(handoff):
    values = re.compile(r'^(\s*values\(")(.*)("\);)$')
    for level in ["dcmp_chan", "dcmp_top"]:
        moved = 0
        for mode in MODES:
            for corner in CORNERS:
                late_name = f"{level}_{mode}_{corner}.lib"
                early_name = f"{level}_{mode}_{corner}_early.lib"
                late = (handoff / late_name).read_text().splitlines()
                early = (handoff / early_name).read_text().splitlines()
                if len(late) != len(early) or early[:1] != [f"library ({level}_{mode}_{corner}_early) {{"]:
                    raise CheckError(f"{early_name} is not an early copy of {late_name}")
                tables = 0
                for number, (ours, theirs) in enumerate(zip(early[1:], late[1:]), start=2):
                    if ours == theirs:
                        continue
                    found, base = values.match(ours), values.match(theirs)
                    if not found or not base or found.group(1) != base.group(1):
                        raise CheckError(f"{early_name} line {number} differs from {late_name} outside a table")
                    if any(float(a) > float(b) + 1e-4 for a, b in zip(found.group(2).split(","), base.group(2).split(","))):
                        raise CheckError(f"{early_name} line {number} is later than {late_name}")
                    tables += 1
                if tables == 0:
                    raise CheckError(f"{early_name} moves no clock-to-output arc of {late_name}")
                moved += tables
        say(f"{level}: early views at {', '.join(MODES)} and {', '.join(CORNERS)} differ from the late views "
            f"in {moved} delay tables, none later")


def cell_digest(layout, cell):
    digest = {"bbox": str(cell.bbox()), "instances": 0}
    total = 0
    for instance in cell.each_inst():
        total += zlib.crc32(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans}".encode())
        digest["instances"] += 1
    digest["instance_sum"] = total
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        count = 0
        total = 0
        for shape in cell.shapes(layer).each():
            count += 1
            total += zlib.crc32(str(shape).encode())
        if count:
            digest[f"{info.layer}/{info.datatype}"] = (count, total)
    return digest


def check_partition_layout(handoff):
    import klayout.db as db

    chan = db.Layout()
    chan.read(str(handoff / "dcmp_chan.gds"))
    top = db.Layout()
    top.read(str(handoff / "dcmp_top.gds"))
    if not chan.has_cell("dcmp_chan") or not top.has_cell("dcmp_chan"):
        raise CheckError("a GDS has no dcmp_chan cell")
    ours = cell_digest(chan, chan.cell("dcmp_chan"))
    inside = cell_digest(top, top.cell("dcmp_chan"))
    if ours != inside:
        differing = sorted(key for key in set(ours) | set(inside) if ours.get(key) != inside.get(key))
        raise CheckError(f"the dcmp_chan cell in dcmp_top.gds is not the partition's GDS "
                         f"(differs in {', '.join(differing[:6])}): the top was built on another partition run")
    say(f"dcmp_top.gds holds the partition's GDS: {ours['instances']} instances and the shapes "
        f"of {len(ours) - 3} layers equal")


def main():
    parser = argparse.ArgumentParser(description="Check a hand-off folder against the run it came from")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--build", required=True)
    args = parser.parse_args()
    handoff = Path(args.handoff)
    build = Path(args.build)

    try:
        check_schedule(handoff / "dcmp_top.skew_schedule.csv", handoff)
        check_ports(handoff)
        check_partition_views(handoff, build)
        check_early_views(handoff)
        check_partition_layout(handoff)
    except (CheckError, OSError, StopIteration) as error:
        say(f"error: {error}")
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
