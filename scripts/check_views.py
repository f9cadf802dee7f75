#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_views.py
# Views check on a deliberately damaged copy
# ------------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["cbca.lef", "cbca.sdc", "cbca_shift.sdc", "cbca_ss.lib", "cbca_tt.lib", "cbca_ff.lib",
          "cbca_shift_ss.lib", "cbca_shift_tt.lib", "cbca_shift_ff.lib"]
LINKED = ["cbca.v", "cbca_pg.v", "cbca_ss.spef", "cbca_tt.spef", "cbca_ff.spef"]

# The check takes about seven minutes, so a run of half an hour has hung.
CHECK_LIMIT = 1800


def remove_pin(text, pin):
    pattern = re.compile(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(pin), re.escape(pin)), re.M | re.S)
    damaged, count = pattern.subn("", text)
    if count != 1:
        raise SystemExit(f"check_views.py: cbca.lef has {count} pins {pin}, not 1")
    return damaged


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise SystemExit("check_views.py: unbalanced Liberty group")


def scale_delay(text, pin, factor):
    """Scales the cell_rise and cell_fall tables of one output pin."""
    match = re.search(r'^\s*pin\("%s"\)\s*\{' % re.escape(pin), text, re.M)
    if not match:
        raise SystemExit(f"check_views.py: no pin {pin} in the Liberty model")
    end = group_end(text, match.start())
    body = text[match.start():end]
    if "rising_edge" not in body:
        raise SystemExit(f"check_views.py: pin {pin} has no clock-to-output arc")

    def scale(table):
        values = re.sub(r"-?[\d.]+(?:[eE][-+]?\d+)?",
                        lambda number: "%.5f" % (float(number.group(0)) * factor),
                        table.group(2))
        return table.group(1) + values + table.group(3)

    scaled, count = re.subn(r'((?:cell_rise|cell_fall)\([^)]*\)\s*\{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)("\))',
                            scale, body)
    if count != 2:
        raise SystemExit(f"check_views.py: pin {pin} has {count} delay tables, not 2")
    return text[:match.start()] + scaled + text[end:]


def remove_arcs(text, pin):
    """Removes every timing group of one pin."""
    match = re.search(r'^\s*pin\("%s"\)\s*\{' % re.escape(pin), text, re.M)
    if not match:
        raise SystemExit(f"check_views.py: no pin {pin} in the Liberty model")
    end = group_end(text, match.start())
    body = text[match.start():end]
    kept = ""
    count = 0
    while True:
        timing = re.search(r"^\s*timing\s*\(\s*\)\s*\{", body, re.M)
        if not timing:
            break
        kept += body[:timing.start()]
        body = body[group_end(body, timing.start()) + 1:]
        count += 1
    if count == 0:
        raise SystemExit(f"check_views.py: pin {pin} has no timing arc")
    return text[:match.start()] + kept + body + text[end:]


def make_copy(source, target, pin, damages, unarced):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for name in COPIED + LINKED:
        if not (source / name).is_file():
            raise SystemExit(f"check_views.py: {source / name} not found")
    for name in COPIED:
        shutil.copyfile(source / name, target / name)
    for name in LINKED:
        os.symlink((source / name).resolve(), target / name)

    lef = target / "cbca.lef"
    lef.write_text(remove_pin(lef.read_text(), pin))
    for view, arc, factor in damages:
        library = target / f"cbca_{view}.lib"
        library.write_text(scale_delay(library.read_text(), arc, factor))
    view, arc = unarced
    library = target / f"cbca_{view}.lib"
    library.write_text(remove_arcs(library.read_text(), arc))


def main():
    parser = argparse.ArgumentParser(description="Runs the views check on a damaged copy, which it must fail.")
    parser.add_argument("--views", required=True, type=Path, help="views folder to copy")
    parser.add_argument("--out", required=True, type=Path, help="folder for the copy and the check")
    parser.add_argument("--pin", default="psel", help="LEF pin to remove")
    parser.add_argument("--arc", default="disp_valid", help="output whose clock-to-output delay is scaled")
    parser.add_argument("--corner", default="tt", help="corner of the scaled model")
    parser.add_argument("--factor", default=3.0, type=float, help="delay scale")
    parser.add_argument("--shift-arc", default="scan_out[15]", help="output scaled in a shift-mode model")
    parser.add_argument("--shift-corner", default="ss", help="corner of the scaled shift-mode model")
    parser.add_argument("--unarced", default="scan_in[3]", help="input whose arcs are removed from a shift-mode model")
    parser.add_argument("--unarced-corner", default="ff", help="corner of the shift-mode model without them")
    args = parser.parse_args()

    shift_view = f"shift_{args.shift_corner}"
    unarced_view = f"shift_{args.unarced_corner}"
    damages = [(args.corner, args.arc, args.factor), (shift_view, args.shift_arc, args.factor)]
    views = args.out / "views"
    make_copy(args.views, views, args.pin, damages, (unarced_view, args.unarced))
    print(f"views-check-bad: {views} lacks LEF pin {args.pin}, "
          f"cbca_{args.corner}.lib has the {args.arc} delay scaled by {args.factor:g}, "
          f"cbca_{shift_view}.lib has the {args.shift_arc} delay scaled by {args.factor:g}, "
          f"and cbca_{unarced_view}.lib has no arc on {args.unarced}")

    environment = dict(os.environ, VIEWS_DIR=str(views), VIEWS_CHECK_OUT=str(args.out / "check"))
    command = ["openroad", "-exit", "-no_init", "-threads", "1", "scripts/check_views.tcl"]
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=CHECK_LIMIT)
    except subprocess.TimeoutExpired:
        raise SystemExit(f"views-check-bad: the check did not end within {CHECK_LIMIT} s")
    (args.out / "check.log").write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if re.match(r"(PASS|FAIL) |VIEWS CHECK ", line)]
    print("\n".join(lines))

    expected = {
        "lef_pins": f"{args.pin} missing",
        f"timing_{args.corner}": f"output {args.arc} ",
        f"timing_{shift_view}": f"output {args.shift_arc} ",
        f"timing_{unarced_view}": f"setup {args.unarced} in the model",
    }
    faults = []
    if run.returncode == 0:
        faults.append("the check passed")
    for item, text in expected.items():
        if not any(line.startswith(f"FAIL {item} ") and text in line for line in lines):
            faults.append(f"item {item} did not fail on {text.strip()}")
    if not any(line.startswith("VIEWS CHECK FAIL") for line in lines):
        faults.append("no failing verdict")
    if faults:
        print("views-check-bad: " + "; ".join(faults))
        return 1
    print("views-check-bad: the check failed the damaged views on each fault, as it must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
