#!/usr/bin/env python3
# Spare cells through the layout stages

import argparse
import os
import sys
from fractions import Fraction

from spare_list import GATE_KINDS, MASTERS, OUTPUT_PINS, DefError, read_def


def where(design, spare):
    x, y = spare.position
    return f"({design.microns(x)}, {design.microns(y)})"


def check_groups(design, stage):
    """Every group holds each gate kind, and every spare is its kind's cell."""
    faults = []
    for group, members in sorted(design.groups().items()):
        missing = [kind for kind in GATE_KINDS if kind not in members]
        if missing:
            faults.append(f"{stage}: group g{group} lacks {' '.join(missing)}")
    for name, spare in sorted(design.spares.items()):
        if not MASTERS[spare.kind].match(spare.master):
            faults.append(f"{stage}: {name} is a {spare.master}, not a {spare.kind} cell")
    return faults


def check_stage(design, stage):
    """Every spare is placed, and no spare gate output reaches a load."""
    faults = []
    if not design.spares:
        faults.append(f"{stage}: no spare among {design.components} components")
    for name, spare in sorted(design.spares.items()):
        if spare.position is None:
            faults.append(f"{stage}: {name} is not placed")

    # Leave out the tie and the flop, whose outputs drive the group's inputs and the scan chain
    for net, pins in sorted(design.spare_nets.items()):
        for instance, pin in pins:
            spare = design.spares.get(instance)
            if spare is None or OUTPUT_PINS.get(spare.kind) != pin or len(pins) == 1:
                continue
            others = [f"{other}/{other_pin}" for other, other_pin in pins if (other, other_pin) != (instance, pin)]
            faults.append(f"{stage}: output {instance}/{pin} drives net {net} with {len(others)} "
                          f"other pins, such as {others[0]}")
    return faults


def compare(before, after, earlier, stage):
    """Report each spare that a stage removed, added, moved, resized or turned."""
    faults = []
    for name in sorted(set(before.spares) - set(after.spares)):
        faults.append(f"{stage}: {name} was removed after {earlier}")
    for name in sorted(set(after.spares) - set(before.spares)):
        faults.append(f"{stage}: {name} was added after {earlier}")
    for name in sorted(set(before.spares) & set(after.spares)):
        old = before.spares[name]
        new = after.spares[name]
        if old.master != new.master:
            faults.append(f"{stage}: {name} was resized from {old.master} to {new.master} after {earlier}")
        if old.position is None or new.position is None:
            continue
        if [Fraction(value, before.units) for value in old.position] != [Fraction(value, after.units) for value in new.position]:
            faults.append(f"{stage}: {name} moved from {where(before, old)} to {where(after, new)} after {earlier}")
        if old.orientation != new.orientation:
            faults.append(f"{stage}: {name} turned from {old.orientation} to {new.orientation} after {earlier}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["vis_tile", "vis_cluster"])
    parser.add_argument("defs", nargs="+", help="stage DEFs of the level, first stage first")
    arguments = parser.parse_args()

    level = arguments.level
    stages = [os.path.splitext(os.path.basename(path))[0] for path in arguments.defs]
    if len(stages) < 2:
        print(f"check_spares: FAIL {level}: one DEF leaves nothing to compare")
        return 1
    print(f"check_spares: {level}, stages {' '.join(stages)}")

    # Compare each stage with the last one read, so a fault is reported at the stage that made it
    faults = 0
    previous = None
    counts = []
    for path, stage in zip(arguments.defs, stages):
        print(f"check_spares: reading {path}", flush=True)
        stage_faults = []
        try:
            design = read_def(path, nets=True)
            if design.name != level:
                raise DefError(f"{path} holds design {design.name}, not {level}")
        except (OSError, DefError) as error:
            design = None
            stage_faults.append(f"{stage}: {error}")

        if design is not None:
            print(f"check_spares: {stage}: {len(design.spares)} spares in {len(design.groups())} groups, "
                  f"{design.components} components, {design.nets} nets", flush=True)
            counts.append(len(design.spares))
            stage_faults += check_stage(design, stage)
            if previous is None:
                stage_faults += check_groups(design, stage)
            else:
                stage_faults += compare(previous[0], design, previous[1], stage)
            previous = (design, stage)

        for fault in stage_faults:
            print(f"check_spares: FAIL {level} {fault}", flush=True)
        faults += len(stage_faults)

    if faults:
        print(f"check_spares: {level}: {faults} faults over {len(stages)} stages")
        return 1
    print(f"check_spares: PASS {level}: {counts[0]} spares in {len(previous[0].groups())} groups kept from "
          f"{stages[0]} to {stages[-1]}, no spare gate output drives a load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
