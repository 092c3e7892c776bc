"""Buffers of the repair after placement, by the unit and the kind of net that they drive.

    openroad -python -exit scripts/repair_buffers.py PLACED.odb [NAME]

A repair buffer is one that repair_design named (wire, load_slew, max_cap, max_length,
split or rebuffer and a number). From each one the script walks back through buffers to
the cell or port that drives the net and forward through buffers to the pins that it
feeds. The kind is the write data (a write register of buffer_write driving din0), other
SRAM inputs (address, enables, the tag and constant bits of din0), tile inputs, or else
the unit of the driving cell ("top level" for a port or a cell outside the units). The
script fails on a database without SRAMs or tiles, or without any repair buffer.
"""

import collections
import os
import re
import sys

import odb

REPAIR = re.compile(r"^(wire|load_slew|max_cap|max_length|split|rebuffer)\d+$")
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
TILE = "eg_tile"


def fail(message):
    print(f"repair_buffers: {message}")
    sys.exit(1)


def is_buffer(inst):
    master = inst.getMaster().getName()
    return re.search(r"__(buf|clkbuf|dlygate)", master) is not None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL":
            return iterm.getNet()
    return None


def root_of(inst):
    seen = set()
    while inst is not None and is_buffer(inst) and inst.getName() not in seen:
        seen.add(inst.getName())
        net = input_net(inst)
        if net is None:
            return None
        inst = driver_of(net)
    return inst


def leaves_of(inst):
    leaves = []
    stack = [inst]
    seen = set()
    while stack:
        current = stack.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        net = output_net(current)
        if net is None:
            continue
        for iterm in net.getITerms():
            if iterm.isInputSignal():
                sink = iterm.getInst()
                if is_buffer(sink) and not sink.getMaster().isBlock():
                    stack.append(sink)
                else:
                    leaves.append(iterm)
    return leaves


def main():
    if len(sys.argv) < 2:
        fail("usage: repair_buffers.py PLACED.odb [NAME]")
    for path in sys.argv[1:2]:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    if block is None:
        fail(f"no block in {sys.argv[1]}")
    masters = collections.Counter(i.getMaster().getName() for i in block.getInsts())
    if masters[SRAM] != 8 or masters[TILE] != 4:
        fail(f"{masters[SRAM]} SRAMs and {masters[TILE]} tiles, not 8 and 4")
    kinds = collections.Counter()
    by_kind_unit = collections.defaultdict(collections.Counter)
    total = 0
    for inst in block.getInsts():
        if not REPAIR.match(inst.getName().split("/")[-1]):
            continue
        total += 1
        root = root_of(inst)
        unit = "top level" if root is None or "/" not in root.getName() else root.getName().split("/")[0]
        leaves = leaves_of(inst)
        sink_masters = {leaf.getInst().getMaster().getName() for leaf in leaves}
        din0 = any(leaf.getMTerm().getName().startswith("din0") for leaf in leaves)
        if root is not None and "write_data" in root.getName() and din0:
            kind = "write data"
        elif SRAM in sink_masters:
            kind = "other SRAM inputs"
        elif TILE in sink_masters:
            kind = "tile inputs"
        else:
            kind = unit
        kinds[kind] += 1
        by_kind_unit[kind][unit] += 1
    if total == 0:
        fail("no repair buffer in the database")
    print(f"repair buffers{' of ' + sys.argv[2] if len(sys.argv) > 2 else ''}: {total}")
    for kind, count in kinds.most_common():
        units = ", ".join(f"{u} {n}" for u, n in by_kind_unit[kind].most_common(4))
        print(f"  {kind:24} {count:5d}  (driven from {units})")


if __name__ == "__main__":
    main()
