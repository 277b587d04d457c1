#!/usr/bin/env python3
# Spare cells of a metal-only ECO

import argparse
import sys
from fractions import Fraction

from spare_list import (INPUT_PINS, DefError, ListError, listed_pins, pin_nets, read_def, read_list,
                        used_spares)


def compare_base(base, design):
    """Every spare of the base list is in the layout with its cell, place and orientation, and no other."""
    faults = []
    for name in base:
        if name not in design.spares:
            faults.append(f"{name} of the base list is missing from the layout")
    for name in sorted(set(design.spares) - set(base)):
        faults.append(f"{name} was added, the base list does not hold it")
    for name, entry in base.items():
        spare = design.spares.get(name)
        if spare is None:
            continue
        if spare.master != entry.cell:
            faults.append(f"{name} was resized from {entry.cell} to {spare.master}")
        if spare.position is None:
            faults.append(f"{name} is not placed")
            continue
        if [Fraction(value, design.units) for value in spare.position] != [Fraction(entry.x), Fraction(entry.y)]:
            x, y = (design.microns(value) for value in spare.position)
            faults.append(f"{name} moved from ({entry.x}, {entry.y}) to ({x}, {y})")
        if spare.orientation != entry.orientation:
            faults.append(f"{name} turned from {entry.orientation} to {spare.orientation}")
    return faults


def compare_lists(base, listing):
    """The ECO's list gives the base list's spares, in its order, with the same cell, place and orientation."""
    faults = []
    for entry in base.values():
        if entry.function is not None:
            faults.append(f"the base list gives {entry.name} a function, {entry.function}")
    for name in base:
        if name not in listing:
            faults.append(f"{name} of the base list is missing from the list")
    for name in listing:
        if name not in base:
            faults.append(f"{name} is in the list, but not in the base list")
    common = [name for name in listing if name in base]
    if common != [name for name in base if name in listing]:
        faults.append("the list gives the spares in another order than the base list")
    for name in common:
        old = base[name]
        new = listing[name]
        fields = ("cell", "x", "y", "orientation", "group")
        if any(getattr(old, field) != getattr(new, field) for field in fields):
            faults.append(f"{name} is {' '.join(getattr(new, field) for field in fields)} in the list, "
                          f"{' '.join(getattr(old, field) for field in fields)} in the base list")
    return faults


def compare_use(design, listing):
    """The list names as used exactly the spares that the layout uses, with their nets."""
    faults = []
    nets = pin_nets(design)
    used = used_spares(design)

    # A floating input is a fault in a used spare too
    for name, spare in sorted(design.spares.items()):
        for pin in INPUT_PINS[spare.kind]:
            if (name, pin) not in nets:
                faults.append(f"input {name}/{pin} is on no net")

    for name in sorted(design.spares):
        entry = listing.get(name)
        if entry is None:
            continue
        if name in used and entry.function is None:
            for reason in used[name]:
                faults.append(f"{name} is tied off in the list, but {reason}")
        elif name not in used and entry.function is not None:
            faults.append(f"{name} is used as {entry.function} in the list, but the layout ties it off")
        elif name in used:
            layout = dict(listed_pins(design.spares[name], nets))
            given = dict(entry.pins)
            for pin in list(layout) + [pin for pin in given if pin not in layout]:
                if layout.get(pin, "-") != given.get(pin, "-"):
                    faults.append(f"{name}/{pin} is on net {given.get(pin, '-')} in the list, "
                                  f"but on {layout.get(pin, '-')} in the layout")
    return faults, used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["vis_tile", "vis_cluster"])
    parser.add_argument("--base-list", required=True, help="spare list of the layout that the ECO starts from")
    parser.add_argument("--list", required=True, help="spare list of the ECO, with its used spares")
    parser.add_argument("def_file", help="final DEF of the ECO")
    arguments = parser.parse_args()

    level = arguments.level
    print(f"check_spares: {level}, ECO layout {arguments.def_file}")
    try:
        print(f"check_spares: reading {arguments.base_list}", flush=True)
        base = read_list(arguments.base_list)
        print(f"check_spares: reading {arguments.list}", flush=True)
        listing = read_list(arguments.list)
        print(f"check_spares: reading {arguments.def_file}", flush=True)
        design = read_def(arguments.def_file, nets=True)
        if design.name != level:
            raise DefError(f"{arguments.def_file} holds design {design.name}, not {level}")
    except (OSError, DefError, ListError) as error:
        print(f"check_spares: FAIL {level}: {error}")
        return 1
    named = sum(entry.function is not None for entry in listing.values())
    print(f"check_spares: {len(base)} spares in the base list, {len(listing)} in the list with {named} used, "
          f"{len(design.spares)} in the layout among {design.components} components and {design.nets} nets", flush=True)

    # Check cells and places, then the lists, then the use of each spare
    faults = []
    for step, check in (("cells, places and orientations against the base list", lambda: compare_base(base, design)),
                        ("the list against the base list", lambda: compare_lists(base, listing))):
        step_faults = check()
        print(f"check_spares: {step}: {len(step_faults)} faults", flush=True)
        faults += step_faults
    use_faults, used = compare_use(design, listing)
    print(f"check_spares: use of each spare against the list: {len(used)} used in the layout, "
          f"{len(use_faults)} faults", flush=True)
    faults += use_faults

    for fault in faults:
        print(f"check_spares: FAIL {level}: {fault}")
    if faults:
        print(f"check_spares: {level}: {len(faults)} faults")
        return 1
    print(f"check_spares: PASS {level}: {len(base)} spares kept as the base list places them, {len(used)} used "
          f"with the nets that the list gives, the other {len(base) - len(used)} tied off with unloaded outputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
