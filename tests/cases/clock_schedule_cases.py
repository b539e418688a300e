#!/usr/bin/env python3
# Bad and good latency tables for the clock schedule

import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(sys.argv[1] if len(sys.argv) > 1 else "build/clock_schedule_cases").resolve()
SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "clock_schedule.py"


def base_pins():
    """pin -> (kind, func clock, port, latency in func, latency in shift) at SS; FF is 0.6 of it."""
    pins = {}
    for index in range(10):
        pins[f"t{index}/CLK"] = ["register", "core_clk", False, 540.0, 540.0]
    pins["p_in/CLK"] = ["register", "core_clk", True, 540.0, 540.0]
    pins["p_out/CLK"] = ["register", "core_clk", True, 540.0, 540.0]
    pins["tag/clk"] = ["sram", "core_clk", False, 520.0, 520.0]
    for index in range(4):
        pins[f"c{index}/CLK"] = ["register", "cfg_clk", index == 0, 540.0, 540.0]
    for channel in range(4):
        copy = f"u_chan{channel}"
        for index in range(5):
            pins[f"{copy}/r{index}/CLK"] = ["register", "core_clk", index == 0, 540.0, 540.0]
        for index in range(3):
            pins[f"{copy}/ch{index}/CLK"] = ["register", f"ch_clk{channel}", index == 0, 240.0, 540.0]
        pins[f"{copy}/landing/wclk"] = ["sram", f"ch_clk{channel}", False, 240.0, 540.0]
        pins[f"{copy}/landing/rclk"] = ["sram", "core_clk", False, 540.0, 540.0]
    return pins


def write(folder, pins, shift_clock=None, skip=()):
    folder.mkdir(parents=True, exist_ok=True)
    shift_clock = shift_clock or {}
    for mode in ["func", "shift"]:
        for corner, scale in [("ss", 1.0), ("ff", 0.6)]:
            if (mode, corner) in skip:
                continue
            table = folder / f"latency_{mode}_{corner}.csv"
            lines = ["pin,kind,clocks,min_ps,max_ps,port"]
            for pin, (kind, clock, port, func_ps, shift_ps) in pins.items():
                latency = (func_ps if mode == "func" else shift_ps)
                if isinstance(latency, dict):
                    latency = latency[corner]
                else:
                    latency *= scale
                clocks = clock if mode == "func" else shift_clock.get(pin, "scan_clk")
                marked = int(port and mode == "func")
                lines.append(f"{pin},{kind},{clocks},{latency - 5:.1f},{latency + 5:.1f},{marked}")
            table.write_text("\n".join(lines) + "\n")
            Path(f"{table}.offsets").write_text("")
            log = [f"schedule: {mode} at {corner}", "schedule: 120 clock tree buffers"]
            if mode == "func":
                log.append(f"schedule: {sum(1 for item in pins.values() if item[2])} port registers, from 9 inputs and 9 outputs")
            (folder / f"latency_{mode}_{corner}.log").write_text("\n".join(log) + "\n")


def run(name, expect_pass, expect_lines):
    folder = HERE / name
    result = subprocess.run([sys.executable, str(SCRIPT), "--reuse", "--out", str(folder)],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    (folder / "schedule.log").write_text(output)
    verdict = output.strip().splitlines()[-1]
    good = (result.returncode == 0) == expect_pass and all(line in output for line in expect_lines)
    print(f"{'ok  ' if good else 'BAD '} {name}: exit {result.returncode}, {verdict}")
    for line in output.splitlines():
        if "pending" in line or "error" in line:
            print(f"       {line}")
    return good


def main():
    HERE.mkdir(parents=True, exist_ok=True)
    for old in HERE.iterdir():
        if old.is_dir():
            shutil.rmtree(old)
    results = []

    # Good tables: port registers 29 ps either side of the mean, scan_clk skew 80 ps
    pins = base_pins()
    pins["p_in/CLK"][3] = 569.0
    pins["p_out/CLK"][3] = 511.0
    pins["t0/CLK"][4] = {"ss": 500.0, "ff": 300.0}
    pins["t1/CLK"][4] = {"ss": 580.0, "ff": 380.0}
    write(HERE / "good", pins)
    results.append(run("good", True, ["schedule: PASS"]))

    # A core_clk port register 31 ps off the mean at SS
    bad = base_pins()
    bad["p_in/CLK"][3] = 571.0
    bad["p_out/CLK"][3] = 509.0
    write(HERE / "port_31", bad)
    results.append(run("port_31", False, ["pending clock_schedule/port_registers/core_clk/ss 31.0 ps"]))

    # A ch_clk port register in a partition 31 ps late at FF
    bad = base_pins()
    bad["u_chan2/ch0/CLK"][3] = {"ss": 240.0, "ff": 144.0 + 31.0 * 3 / 2}
    write(HERE / "port_ch", bad)
    results.append(run("port_ch", False, ["pending clock_schedule/port_registers/ch_clk2/ff 31.0 ps"]))

    # scan_clk skew of 81 ps at FF
    bad = base_pins()
    bad["t0/CLK"][4] = {"ss": 500.0, "ff": 300.0}
    bad["t1/CLK"][4] = {"ss": 580.0, "ff": 381.0}
    write(HERE / "scan_81", bad)
    results.append(run("scan_81", False, ["pending clock_schedule/skew/scan_clk/ff 81.0 ps"]))

    # Latest pin in shift 601 ps at SS (596 ps and 5 ps of derate)
    bad = base_pins()
    bad["u_chan3/r4/CLK"][4] = {"ss": 596.0, "ff": 324.0}
    write(HERE / "shift_601", bad)
    results.append(run("shift_601", False, ["pending clock_schedule/insertion/shift/ss 601.0 ps"]))

    # No shift table at SS
    write(HERE / "no_shift", base_pins(), skip={("shift", "ss")})
    results.append(run("no_shift", False, ["schedule: error: no latency_shift_ss.log or latency_shift_ss.csv"]))

    # A pin with no clock in shift, and one with two
    write(HERE / "shift_clocks", base_pins(), shift_clock={"u_chan1/landing/wclk": "", "t3/CLK": "scan_clk ch_clk0"})
    results.append(run("shift_clocks", False, ["FAIL  shift: u_chan1/landing/wclk has clocks none",
                                               "FAIL  shift: t3/CLK has clocks scan_clk ch_clk0",
                                               "pending clock_schedule/clocks/shift t3/CLK has clocks scan_clk ch_clk0 and 1 more"]))

    # A register with no clock in func
    bad = base_pins()
    bad["u_chan2/r3/CLK"][1] = ""
    write(HERE / "func_clock", bad)
    results.append(run("func_clock", False, ["FAIL  func: u_chan2/r3/CLK has clocks none",
                                             "pending clock_schedule/clocks u_chan2/r3/CLK has clocks none"]))

    # No cfg_clk port register found
    bad = base_pins()
    bad["c0/CLK"][2] = False
    write(HERE / "no_port", bad)
    results.append(run("no_port", False, ["pending clock_schedule/port_registers/cfg_clk/ss 4 registers, 0 port registers"]))

    # A port register with a scheduled offset
    write(HERE / "port_offset", base_pins())
    for table in (HERE / "port_offset").glob("*.offsets"):
        table.write_text("dcmp_chan,r0/CLK,-20\n")
    results.append(run("port_offset", False, ["pending clock_schedule/port_offset/core_clk u_chan0/r0/CLK -20.0 ps"]))

    print(f"{sum(results)} of {len(results)} cases as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
