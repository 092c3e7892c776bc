#!/usr/bin/env python3
"""Compares the outline and pins of two abstracts of one block.

usage: check_abstract.py FROZEN.lef ECO.lef

The class, origin, size and every pin's direction, use and port shapes must be equal.
Antenna values and obstructions may differ, since the block's wiring behind its pins
can change. Exit status 1 names what differs.
"""
import re
import sys


def outline_and_pins(path):
    with open(path) as stream:
        lines = [line.strip() for line in stream]
    macros = [index for index, line in enumerate(lines) if re.match(r"MACRO\s+\S+$", line)]
    if len(macros) != 1:
        sys.exit(f"check_abstract: {path} holds {len(macros)} macros, not one")
    name = lines[macros[0]].split()[1]
    outline = {}
    pins = {}
    pin = None
    in_obstruction = False
    for line in lines[macros[0] + 1:]:
        if line == f"END {name}":
            break
        if line == "OBS":
            in_obstruction = True
            continue
        if in_obstruction:
            if line == "END":
                in_obstruction = False
            continue
        match = re.match(r"PIN\s+(\S+)$", line)
        if match:
            pin = match.group(1)
            pins[pin] = []
            continue
        if pin is not None:
            if line == f"END {pin}":
                pin = None
            elif line and not line.startswith("ANTENNA"):
                pins[pin].append(" ".join(line.split()))
            continue
        keyword = line.split(" ", 1)[0]
        if keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            outline[keyword] = " ".join(line.split())
    if not pins:
        sys.exit(f"check_abstract: {path} has no pins")
    return name, outline, pins


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    frozen_name, frozen_outline, frozen_pins = outline_and_pins(sys.argv[1])
    eco_name, eco_outline, eco_pins = outline_and_pins(sys.argv[2])
    faults = []
    if frozen_name != eco_name:
        faults.append(f"macro {eco_name} against {frozen_name}")
    for keyword in sorted(set(frozen_outline) | set(eco_outline)):
        if frozen_outline.get(keyword) != eco_outline.get(keyword):
            faults.append(f"{keyword}: {eco_outline.get(keyword)} against {frozen_outline.get(keyword)}")
    for pin in sorted(set(frozen_pins) - set(eco_pins)):
        faults.append(f"pin {pin} is missing")
    for pin in sorted(set(eco_pins) - set(frozen_pins)):
        faults.append(f"pin {pin} is new")
    for pin in sorted(set(frozen_pins) & set(eco_pins)):
        if frozen_pins[pin] != eco_pins[pin]:
            faults.append(f"pin {pin} differs")
    if faults:
        for fault in faults:
            print(f"check_abstract: {fault}")
        print(f"check_abstract: FAIL, {len(faults)} differences between {sys.argv[2]} and {sys.argv[1]}")
        sys.exit(1)
    print(f"check_abstract: outline and {len(eco_pins)} pins of {eco_name} equal the frozen abstract")


main()
