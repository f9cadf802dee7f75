#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_xprop.py
# Four-state reset check of the top's control outputs
# ------------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

from check_items import Items

ROOT = Path(__file__).resolve().parent.parent

PHASES = ["both_resets", "rst_n_alone", "presetn_alone"]
CONTROL = ["left_ready", "right_ready", "disp_valid", "disp_sof", "disp_eol",
           "pready", "pslverr", "pvt_alarm", "scan_out"]
QUALIFIED = {"prdata": "read access phase with pready high"}
WHEN_VALID = {"disp_data": "disp_valid high"}

MODELS = ["views/fakeram7_64x256.sv", "views/fakeram_256x128.sv",
          "tb/pvt_monitor_env.sv", "views/pvt_monitor.sv"]
CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
BENCH = "tb/xprop_tb.sv"

LINE = re.compile(r"^XPROP (\S+) (\S+) samples=(\d+) unknown_in_reset=(\d+) "
                  r"unknown_after=(\d+) first_ns=(-?[\d.]+)$")


def first_lines(text, count=6):
    lines = [line for line in text.splitlines() if line.strip() and "sorry:" not in line]
    return " | ".join(lines[:count]) or "no output"


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="design description, relative to the project root")
    parser.add_argument("--out", default="build/checks/xprop", help="work folder")
    parser.add_argument("--timeout", type=float, default=600, help="seconds for compile and for simulation")
    options = parser.parse_args()
    items = Items("XPROP", width=32)
    os.chdir(ROOT)

    # Sources
    try:
        design = json.loads(Path(options.design).read_text())
        files = list(design["files"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        items.add(False, "sources", f"cannot read the file list of {options.design}: {error}")
        return items.finish()
    flow_home = os.environ.get("FLOW_HOME", "")
    cells = str(Path(flow_home) / CELLS) if flow_home else ""
    sources = [BENCH] + files + MODELS + [cells]
    missing = [name for name in sources if not name or not Path(name).is_file()]
    tools = [tool for tool in ("iverilog", "vvp") if shutil.which(tool) is None]
    if missing or tools:
        problems = [f"missing file {name or '(FLOW_HOME is not set, so no ICG cell model)'}" for name in missing]
        problems += [f"missing tool {tool}" for tool in tools]
        items.add(False, "sources", "; ".join(problems))
        return items.finish()
    print(f"sources: {len(files)} RTL files from {options.design}, {len(MODELS)} models, ICG cell model {cells}")

    # Compile
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    image = out / "xprop_tb.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "xprop_tb"] + sources
    (out / "compile.cmd").write_text(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        items.add(False, "compile", f"iverilog timed out after {options.timeout:g} s")
        return items.finish()
    (out / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        items.add(False, "compile", f"iverilog exit {result.returncode}: {first_lines(result.stdout + result.stderr)}")
        return items.finish()

    # Simulate
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        items.add(False, "simulate", f"vvp timed out after {options.timeout:g} s")
        return items.finish()
    log = result.stdout + result.stderr
    (out / "simulate.log").write_text(log)
    if result.returncode != 0 or not re.search(r"^XPROP END$", log, re.M) or "XPROP TIMEOUT" in log:
        items.add(False, "simulate", f"vvp exit {result.returncode}, no clean end: {first_lines(log[-2000:])}")
        return items.finish()
    errors = [line for line in log.splitlines() if re.match(r"^(ERROR|FATAL|Error|Fatal)\b", line)]
    if errors:
        items.add(False, "simulate", f"{len(errors)} errors in the run: {errors[0]}")

    # Results
    found = {}
    for line in log.splitlines():
        match = LINE.match(line)
        if match:
            phase, port = match[1], match[2]
            found[(phase, port)] = (int(match[3]), int(match[4]), int(match[5]), float(match[6]))
    reads = re.search(r"^XPROP reads=(\d+) of (\d+)$", log, re.M)
    for phase in PHASES:
        for port in CONTROL + list(QUALIFIED):
            name = f"{phase}/{port}"
            if (phase, port) not in found:
                items.add(False, name, "no result in the simulation log")
                continue
            samples, in_reset, after, first = found[(phase, port)]
            unknown = in_reset + after
            where = f", first at {first:.3f} ns" if unknown else ""
            text = (f"{unknown} X/Z of {samples} samples "
                    f"({in_reset} in reset, {after} after release){where}")
            if port in QUALIFIED:
                text += f", judged in the {QUALIFIED[port]}"
            items.add(samples > 0 and unknown == 0, name, text if samples else "no samples taken")
        for port, qualifier in WHEN_VALID.items():
            name = f"{phase}/{port}"
            samples, in_reset, after, first = found.get((phase, port), (0, 0, 0, -1.0))
            if samples:
                items.add(in_reset + after == 0, name, f"{in_reset + after} X/Z of {samples} samples with {qualifier}")
            else:
                print(f"NOTE {name:<32} not judged, since {qualifier} was never seen (no pixels are offered)")
    items.add(bool(reads) and reads[1] == reads[2], "apb_reads",
              f"{reads[1]} of {reads[2]} reads completed" if reads else "no read count in the log")
    return items.finish()


if __name__ == "__main__":
    sys.exit(main())
