#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_monitor_ir.py
# Static IR drop at the PVT monitor's supply pins
# ------------------------------------------------------------------------------

import argparse
import csv
import math
import re
import sys
from pathlib import Path

from check_items import Items

ROOT = Path(__file__).resolve().parent.parent

LIMIT_PCT = 1.0
COLUMNS = ("Instance", "Terminal", "X location", "Y location", "Voltage")
SUPPLY = re.compile(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", re.M)


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

def supply_of(log):
    """The supply voltage that the solver reports in the net's log, last run."""
    found = SUPPLY.findall(log.read_text(errors="replace"))
    if not found:
        raise ValueError(f"{log} states no supply voltage")
    value = float(found[-1])
    if not math.isfinite(value) or value < 0:
        raise ValueError(f"{log} states a supply voltage of {found[-1]}")
    return value


def voltages(path):
    """Rows of a voltage file, with the instance names unescaped."""
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames is None or not set(COLUMNS) <= {name.strip() for name in reader.fieldnames}:
            raise ValueError(f"{path} lacks the columns {', '.join(COLUMNS)} (has {reader.fieldnames})")
        rows = []
        for number, row in enumerate(reader, start=2):
            row = {key.strip(): (value or "").strip() for key, value in row.items() if key is not None}
            try:
                row["Voltage"] = float(row["Voltage"])
                row["X location"] = float(row["X location"])
                row["Y location"] = float(row["Y location"])
            except ValueError:
                raise ValueError(f"{path} line {number}: not a number in {row}")
            if not math.isfinite(row["Voltage"]):
                raise ValueError(f"{path} line {number}: voltage {row['Voltage']}")
            row["Instance"] = row["Instance"].replace("\\", "")
            rows.append(row)
    if not rows:
        raise ValueError(f"{path} holds no rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", default="build/signoff/cbca/ir", help="folder of NET.voltage.csv and NET.log")
    parser.add_argument("--instance", default="u_pvt_monitor")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="drop as a share of the supply, %%")
    options = parser.parse_args()
    items = Items("MONITOR_IR")
    folder = ROOT / options.ir

    # Nets
    files = sorted(folder.glob("*.voltage.csv")) if folder.is_dir() else []
    if not files:
        items.add(False, "input", f"no NET.voltage.csv in {options.ir}")
        return items.finish()
    nets = {}
    try:
        for path in files:
            net = path.name[:-len(".voltage.csv")]
            nets[net] = (supply_of(folder / f"{net}.log"), voltages(path))
    except (OSError, ValueError) as error:
        items.add(False, "input", str(error))
        return items.finish()

    # The power nets' supply is the reference for every share, ground included.
    powered = {net: volts for net, (volts, _) in nets.items() if volts > 0}
    if not powered:
        items.add(False, "supply", f"no power net among {', '.join(nets)}: every log states 0 V")
        return items.finish()
    supply = max(powered.values())
    print(f"supply {supply:.4g} V, as stated by the solver in {', '.join(f'{net}.log' for net in powered)}; "
          f"ground nets {', '.join(net for net in nets if net not in powered) or 'none'}")

    # Drops
    kinds = set()
    for net, (reference, rows) in nets.items():
        kind = "power" if reference > 0 else "ground"
        drops = [(abs(row["Voltage"] - reference), row) for row in rows]
        worst_net, where = max(drops, key=lambda entry: entry[0])
        print(f"     {net:<6} {kind:<6} worst on the net {1e3 * worst_net:.3f} mV at "
              f"{where['Instance']}/{where['Terminal']}, {len(rows)} rows")
        mine = [(drop, row) for drop, row in drops if row["Instance"] == options.instance]
        if not mine:
            continue
        kinds.add(kind)
        drop, row = max(mine, key=lambda entry: entry[0])
        share = 100.0 * drop / supply
        items.add(share <= options.limit, net,
                  f"{options.instance}/{row['Terminal']} drop {1e3 * drop:.3f} mV, {share:.3f}% of {supply:.4g} V "
                  f"(at most {options.limit:g}%), at ({row['X location']:g}, {row['Y location']:g}) um, "
                  f"{len(mine)} rows")
    missing = {"power", "ground"} - kinds
    if missing:
        items.add(False, "pins", f"no {' or '.join(sorted(missing))} pin of {options.instance} "
                                 f"in {', '.join(path.name for path in files)}")
    return items.finish()


if __name__ == "__main__":
    sys.exit(main())
