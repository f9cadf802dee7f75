#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bad_ir.py
# Synthetic static IR results with a drop at the monitor
# ------------------------------------------------------------------------------

import argparse
import shutil
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# The files follow the solver's voltage file (one row per instance terminal)
# and the IR report block of its log. At the default 2% the monitor's pins
# must fail scripts/check_monitor_ir.py; --drop-pct 0.5 gives a passing set.
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"
CELLS = [("_101_", 40.122, 30.24), ("_102_", 200.502, 120.96), ("u_pvt_if.alarm_q_reg", 126.846, 139.32)]
MONITOR = ("u_pvt_monitor", 123.324, 146.84)


def report(net, supply, worst):
    return (f"########## IR report #################\n"
            f"Net              : {net}\n"
            f"Corner           : default\n"
            f"Supply voltage   : {supply:.2e} V\n"
            f"Worstcase IR drop: {worst:.2e} V\n"
            f"######################################\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/checks/bad_ir")
    parser.add_argument("--supply", type=float, default=0.70, help="V, the typical corner's")
    parser.add_argument("--drop-pct", type=float, default=2.0, help="drop at the monitor's pins")
    options = parser.parse_args()

    folder = ROOT / options.out / "ir"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    monitor_drop = options.supply * options.drop_pct / 100.0
    for net, reference, sign in (("VDD", options.supply, -1), ("VSS", 0.0, 1)):
        rows = [HEADER]
        for index, (name, x, y) in enumerate(CELLS):
            rows.append(f"{name},{net},M1,{x:.4f},{y:.4f},{reference + sign * 0.001 * (index + 1):.6f}\n")
        name, x, y = MONITOR
        rows.append(f"{name},{net},M1,{x:.4f},{y:.4f},{reference + sign * monitor_drop:.6f}\n")
        (folder / f"{net}.voltage.csv").write_text("".join(rows))
        (folder / f"{net}.log").write_text(report(net, reference, max(monitor_drop, 0.003)))
    print(f"bad_ir: {options.out}/ir with {options.drop_pct:g}% of {options.supply:g} V "
          f"({1e3 * monitor_drop:.1f} mV) at {MONITOR[0]}")


if __name__ == "__main__":
    main()
