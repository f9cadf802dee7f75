# ------------------------------------------------------------------------------
# synth_report.py
# Cell count and area report after synthesis
# ------------------------------------------------------------------------------

import argparse
import json
import re
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.stat) as handle:
        modules = json.load(handle)["modules"]
    if len(modules) != 1:
        sys.exit(f"expected one flat module, found {len(modules)}")
    counts = next(iter(modules.values()))["num_cells_by_type"]

    sizes = lef_sizes(args.lef)
    missing = sorted(name for name in counts if name not in sizes)
    if missing:
        sys.exit("no LEF size for " + ", ".join(missing))

    cells = {name: count for name, count in counts.items() if name not in args.blocks}
    blocks = {name: count for name, count in counts.items() if name in args.blocks}
    cell_count = sum(cells.values())
    cell_area = sum(sizes[name] * count for name, count in cells.items())
    block_count = sum(blocks.values())
    block_area = sum(sizes[name] * count for name, count in blocks.items())

    flops = {name: count for name, count in cells.items() if re.match(r"(DFF|SDF)", name)}
    flavours = {}
    for name, count in cells.items():
        flavour = name.rsplit("_", 1)[-1]
        flavours[flavour] = flavours.get(flavour, 0) + count

    lines = [
        f"standard_cells         {cell_count}",
        f"standard_cell_area_um2 {cell_area:.3f}",
        f"flops                  {sum(flops.values())}",
        f"macros                 {block_count}",
        f"macro_area_um2         {block_area:.3f}",
        "",
        "Flops by type",
    ]
    lines += [f"  {name:<32} {count:>8}" for name, count in sorted(flops.items())]
    lines += ["", "Cells by flavour"]
    lines += [
        f"  {flavour:<32} {count:>8} {100.0 * count / cell_count:6.1f} %"
        for flavour, count in sorted(flavours.items())
    ]
    lines += ["", "Cells by type", f"  {'type':<32} {'count':>8} {'area um2':>12}"]
    lines += [
        f"  {name:<32} {count:>8} {sizes[name] * count:>12.3f}"
        for name, count in sorted(counts.items())
    ]
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
