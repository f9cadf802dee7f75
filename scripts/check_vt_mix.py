#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_vt_mix.py
# Threshold flavour mix of the standard cells
# ------------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

from check_items import Items

ROOT = Path(__file__).resolve().parent.parent

SLVT_LIMIT_PCT = 32.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>[A-Z]+)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
            "supply0", "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam",
            "genvar", "integer", "real", "time", "initial", "always", "function", "task",
            "generate", "endgenerate", "specify", "endspecify"}

MASTERS_TCL = r"""
if {[catch {read_db $::env(VT_MIX_ODB)} message]} {
  puts "VT_MIX ERROR $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "VT_MIX ERROR no block"
  exit 1
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr count([$master getName]\t[$master getType])
}
foreach key [lsort [array names count]] {
  puts "VT_MIX MASTER\t$key\t$count($key)"
}
puts "VT_MIX END"
"""


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def netlist_masters(path, top):
    """Master counts of the flattened top, and the top's name."""
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    # Escaped names may hold any printable character, so they are set aside first.
    text = re.sub(r"\\\S+", "ESCAPED_NAME", text)

    modules = {}
    for match in re.finditer(r"\bmodule\s+([A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, re.S):
        body = match[2].split(";", 1)[1] if ";" in match[2] else ""
        masters = Counter()
        for statement in body.split(";"):
            found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?"
                             r"[A-Za-z_][\w$]*\s*(?:\[[^\]]*\]\s*)?\(", statement)
            if found and found[1] not in KEYWORDS:
                masters[found[1]] += 1
        modules[match[1]] = masters
    if not modules:
        raise ValueError("no module found")

    if top is None:
        used = {name for masters in modules.values() for name in masters}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ValueError(f"cannot tell the top among {', '.join(tops) or 'no modules'}; give --top")
        top = tops[0]
    if top not in modules:
        raise ValueError(f"no module {top}")

    def flatten(name, depth=0):
        if depth > 64:
            raise ValueError(f"module {name} instantiates itself")
        total = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaves in flatten(master, depth + 1).items():
                    total[leaf] += leaves * count
            else:
                total[master] += count
        return total

    return {(master, ""): count for master, count in flatten(top).items()}, top


# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

def database_masters(path, out, timeout):
    """Master counts with their LEF types, read by OpenROAD."""
    if shutil.which("openroad") is None:
        raise ValueError("openroad is not on the path")
    out.mkdir(parents=True, exist_ok=True)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", dir=out, delete=False) as script:
        script.write(MASTERS_TCL)
    environment = dict(os.environ, VT_MIX_ODB=str(path))
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=timeout, env=environment)
    except subprocess.TimeoutExpired:
        raise ValueError(f"openroad timed out after {timeout:g} s")
    finally:
        os.unlink(script.name)
    log = result.stdout + result.stderr
    (out / "openroad.log").write_text(log)
    if result.returncode != 0 or not re.search(r"^VT_MIX END$", log, re.M):
        error = re.search(r"^VT_MIX ERROR (.*)$", log, re.M)
        raise ValueError(f"openroad exit {result.returncode}: {error[1] if error else log.strip()[-300:]}")
    masters = {}
    for line in log.splitlines():
        if line.startswith("VT_MIX MASTER\t"):
            _, name, kind, count = line.split("\t")
            masters[(name, kind)] = int(count)
    return masters


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

def classify(name, kind, macros):
    """The group of a master: a flavour name, macro, fill, tap, decap, or None."""
    if kind == "BLOCK" or name in macros:
        return "macro"
    match = CELL.match(name)
    if not match:
        return None
    if match["base"].startswith("TAPCELL") or kind == "CORE_WELLTAP":
        return "tap"
    if match["base"].startswith("DECAP"):
        return "decap"
    if match["base"].startswith("FILLER") or kind == "CORE_SPACER":
        return "fill"
    return FLAVOURS.get(match["flavour"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input", nargs="?", default=os.environ.get("VT_MIX_INPUT", ""),
                        help="netlist (.v) or database (.odb); default $VT_MIX_INPUT")
    parser.add_argument("--top", help="top module of a netlist; default the one no other module uses")
    parser.add_argument("--macros", help="comma-separated macro masters; default the design description's")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/checks/vt_mix")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="SLVT share of standard cells, %%")
    parser.add_argument("--timeout", type=float, default=600)
    options = parser.parse_args()
    items = Items("VT_MIX")
    os.chdir(ROOT)

    path = Path(options.input) if options.input else None
    if path is None or not path.is_file():
        items.add(False, "input", f"no readable netlist or database ({options.input or 'none given'})")
        return items.finish()
    try:
        if options.macros is not None:
            macros = {name for name in options.macros.split(",") if name}
        else:
            macros = set(json.loads(Path(options.design).read_text())["macros"] or [])
    except (OSError, ValueError, KeyError, TypeError) as error:
        items.add(False, "input", f"no macro list from {options.design}: {error}")
        return items.finish()
    try:
        if path.suffix == ".odb":
            masters = database_masters(path.resolve(), Path(options.out), options.timeout)
            source = "database"
        else:
            masters, top = netlist_masters(path, options.top)
            source = f"netlist, top {top}"
    except (OSError, ValueError, UnicodeError) as error:
        items.add(False, "input", f"cannot read {path}: {error}")
        return items.finish()
    print(f"{source}: {path}, {sum(masters.values())} instances of {len(masters)} masters")

    # Counts
    groups = Counter()
    unknown = Counter()
    for (name, kind), count in masters.items():
        group = classify(name, kind, macros)
        if group is None:
            unknown[name] += count
        else:
            groups[group] += count
    standard = sum(groups[flavour] for flavour in FLAVOURS.values())
    for flavour in FLAVOURS.values():
        if groups[flavour] or flavour != "SRAM":
            share = 100.0 * groups[flavour] / standard if standard else 0.0
            print(f"     {flavour:<6} {groups[flavour]:>8}  {share:6.2f}% of standard cells")
    print(f"     {'total':<6} {standard:>8}  standard cells")
    for group in ("macro", "tap", "decap", "fill"):
        print(f"     {group:<6} {groups[group]:>8}  apart")

    # Verdicts
    items.add(not unknown, "classified",
              f"{sum(unknown.values())} instances of unknown masters: "
              f"{', '.join(f'{name} x{count}' for name, count in unknown.most_common(5))}"
              if unknown else f"every master classified ({len(masters)} masters)")
    if standard == 0:
        items.add(False, "slvt_share", "no standard cells found")
    else:
        share = 100.0 * groups["SLVT"] / standard
        items.add(share <= options.limit, "slvt_share",
                  f"{share:.2f}% SLVT ({groups['SLVT']} of {standard} standard cells, at most {options.limit:g}%)")
    return items.finish()


if __name__ == "__main__":
    sys.exit(main())
