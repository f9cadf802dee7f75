#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bad_xprop.py
# RTL copy with the output FIFO's valid reset removed
# ------------------------------------------------------------------------------

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# The valid bits of the output FIFO lose their reset, so disp_valid stays
# unknown after reset and scripts/check_xprop.py must fail on it.
TARGET = "cbca_output.sv"
RESET = re.compile(r"if \(!rst_n\)\s*\n\s*entry_valid_q <= '0;\s*\n\s*else\s*\n\s*")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="design description to copy")
    parser.add_argument("--out", default="build/checks/bad_xprop", help="folder of the faulty copy")
    options = parser.parse_args()

    design = json.loads((ROOT / options.design).read_text())
    out = ROOT / options.out
    shutil.rmtree(out, ignore_errors=True)
    (out / "rtl").mkdir(parents=True)

    copies = []
    for name in design["files"]:
        copy = out / "rtl" / Path(name).name
        shutil.copyfile(ROOT / name, copy)
        copies.append(str(copy.relative_to(ROOT)))

    target = out / "rtl" / TARGET
    text, count = RESET.subn("", target.read_text())
    if count != 1:
        sys.exit(f"bad_xprop: expected one reset of entry_valid_q in {TARGET}, found {count}")
    target.write_text(text)

    design["files"] = copies
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"bad_xprop: {len(copies)} files in {options.out}, reset of entry_valid_q removed from {TARGET}")


if __name__ == "__main__":
    main()
