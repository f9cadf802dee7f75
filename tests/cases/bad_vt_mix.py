#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bad_vt_mix.py
# Netlist copy with most standard cells turned SLVT
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Three of every four RVT and LVT instances become SLVT, which takes any
# netlist far over the 32% bar of scripts/check_vt_mix.py.
INSTANCE = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(R|L)(\s+\S+\s*\()", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/cbca/1_synth.v")
    parser.add_argument("--out", default="build/checks/bad_vt_mix/netlist_slvt.v")
    options = parser.parse_args()

    source = ROOT / options.netlist
    if not source.is_file():
        sys.exit(f"bad_vt_mix: no netlist {options.netlist}")
    count = 0

    def rename(match):
        nonlocal count
        count += 1
        if count % 4 == 0 or match[2].startswith(("TAPCELL", "DECAP", "FILLER")):
            return match[0]
        return f"{match[1]}{match[2]}_ASAP7_75t_SL{match[4]}"

    text = INSTANCE.sub(rename, source.read_text())
    if count == 0:
        sys.exit(f"bad_vt_mix: no RVT or LVT instance in {options.netlist}")
    out = ROOT / options.out
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"bad_vt_mix: {options.out} from {options.netlist}, {count - count // 4} of {count} RVT and LVT instances renamed to SLVT")


if __name__ == "__main__":
    main()
