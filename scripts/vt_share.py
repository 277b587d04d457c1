#!/usr/bin/env python3
# SLVT share over both levels

import argparse
import re
import sys

from netlist import NetlistError, read_netlist

FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def count_cells(module, blocks):
    """Count a module's cells by threshold flavour, with fill, taps and blocks apart."""
    counts = {"SL": 0, "L": 0, "R": 0}
    physical = 0
    instances = {}
    for name, master in module.masters.items():
        if master in blocks:
            instances.setdefault(master, []).append(name)
            continue
        match = FLAVOR.search(master)
        if match is None:
            raise NetlistError(f"{module.name}: cell {name} ({master}) has no threshold flavour")
        if PHYSICAL.match(master):
            physical += 1
        else:
            counts[match.group(1)] += 1
    return counts, physical, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cluster", required=True, help="final netlist of vis_cluster")
    parser.add_argument("--tile", required=True, help="final netlist of vis_tile")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        print(f"vt_share: reading {arguments.tile}", flush=True)
        tile = read_netlist(arguments.tile).get("vis_tile")
        print(f"vt_share: reading {arguments.cluster}", flush=True)
        cluster = read_netlist(arguments.cluster).get("vis_cluster")
        if tile is None or cluster is None:
            raise NetlistError("a netlist lacks its level's module")
        tile_counts, tile_physical, tile_blocks = count_cells(tile, set())
        top_counts, top_physical, top_blocks = count_cells(cluster, {"vis_tile"})
    except (OSError, NetlistError) as error:
        print(f"vt_share: FAIL {error}")
        return 1

    copies = len(top_blocks.get("vis_tile", []))
    if copies == 0:
        print("vt_share: FAIL the cluster holds no vis_tile instance")
        return 1
    print(f"vt_share: {copies} tile instances, fill and taps left out "
          f"({top_physical} at the top, {tile_physical} in a tile)")

    # Add the top's own cells to every tile copy
    total = {flavor: top_counts[flavor] + copies * tile_counts[flavor] for flavor in top_counts}
    print(f"vt_share: {'cells':<20} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'all':>8}")
    for label, counts in (("vis_tile, one", tile_counts), ("vis_cluster, own", top_counts),
                          (f"all levels", total)):
        print(f"vt_share: {label:<20} {counts['SL']:>8} {counts['L']:>8} {counts['R']:>8} "
              f"{sum(counts.values()):>8}")
    cells = sum(total.values())
    if cells == 0:
        print("vt_share: FAIL no cells counted")
        return 1
    share = 100.0 * total["SL"] / cells
    summary = f"SLVT {total['SL']} of {cells} cells, {share:.2f}% (limit {arguments.limit:.0f}%)"
    if share > arguments.limit:
        print(f"vt_share: FAIL {summary}")
        return 1
    print(f"vt_share: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
