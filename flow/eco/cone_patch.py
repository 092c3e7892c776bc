"""Logic patch of the tile ECO, from the frozen and the new synthesized databases onto the
frozen routed one.

usage: openroad -python -exit cone_patch.py FROZEN_SYNTH.odb ECO_SYNTH.odb FROZEN_FINAL.odb PATCH.tcl

Both synthesized netlists are cut at registers, ports and the nets that carry the same
name in both (the ports of kept modules, such as owned_valid). A cut point whose cone
differs between them is a changed point. The new cone of each changed point is copied into
the routed database down to the first net that the frozen design already has: a cut point,
or a gate of the frozen netlist with the same structure and inputs, found in the routed
database by its name. The patch is written as Tcl lists for eco.tcl to apply.
"""
import re
import sys

import odb

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"__(s?e?df|s?dlclkp|dl[a-z]*)")
AUTOMATIC = re.compile(r"(^|/)(_\d+_|net\d+)$")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def is_sequential(inst):
    return SEQUENTIAL.search(inst.getMaster().getName()) is not None


def signal_iterms(inst, io_type):
    return [iterm for iterm in inst.getITerms()
            if iterm.getIoType() == io_type and iterm.getSigType() not in ("POWER", "GROUND")]


def driver(net):
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            return iterm
    return None


def input_port(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


class Netlist:
    def __init__(self, block, cut_names):
        self.block = block
        self.cut_names = cut_names
        self.memo = {}

    def leaf(self, net):
        if net is None:
            return ("open",)
        port = input_port(net)
        if port is not None:
            return ("port", port.getName())
        name = net.getName()
        if name in self.cut_names:
            return ("named", name)
        source = driver(net)
        if source is None:
            return ("undriven", name)
        if is_sequential(source.getInst()):
            return ("register", source.getInst().getName(), source.getMTerm().getName())
        return None

    def key(self, net):
        found = self.leaf(net)
        return found if found is not None else self.cone(net)

    def cone(self, net):
        """The structure behind a net up to the cut, with a named net counted as a gate."""
        if net is None:
            return ("open",)
        name = net.getName()
        if name in self.memo:
            return self.memo[name]
        port = input_port(net)
        source = driver(net)
        if port is not None:
            result = ("port", port.getName())
        elif source is None:
            result = ("undriven", name)
        elif is_sequential(source.getInst()):
            result = ("register", source.getInst().getName(), source.getMTerm().getName())
        else:
            inst = source.getInst()
            pins = tuple((iterm.getMTerm().getName(), self.key(iterm.getNet()))
                         for iterm in sorted(signal_iterms(inst, "INPUT"), key=lambda t: t.getMTerm().getName()))
            result = ("gate", inst.getMaster().getName(), source.getMTerm().getName(), pins)
        self.memo[name] = result
        return result

    def sinks(self):
        """Register inputs, output ports and named nets, each with its cone."""
        found = {}
        for inst in self.block.getInsts():
            if is_sequential(inst):
                for iterm in signal_iterms(inst, "INPUT"):
                    found[("pin", inst.getName(), iterm.getMTerm().getName())] = iterm.getNet()
        for bterm in self.block.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found[("output", bterm.getName())] = bterm.getNet()
        for name in self.cut_names:
            net = self.block.findNet(name)
            if net is not None:
                found[("net", name)] = net
        return found


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        sys.exit(f"cone_patch: name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def main():
    frozen_synth, eco_synth, final_path, patch_path = sys.argv[1:5]
    frozen_block = load(frozen_synth)
    eco_block = load(eco_synth)
    final = load(final_path)

    def names(block):
        return {net.getName() for net in block.getNets() if not AUTOMATIC.search(net.getName())}

    cut_names = names(frozen_block) & names(eco_block)
    frozen = Netlist(frozen_block, cut_names)
    eco = Netlist(eco_block, cut_names)

    eco_sinks = eco.sinks()
    frozen_sinks = frozen.sinks()
    frozen_registers = {inst.getName() for inst in frozen_block.getInsts() if is_sequential(inst)}
    eco_registers = {inst.getName() for inst in eco_block.getInsts() if is_sequential(inst)}
    new_registers = sorted(eco_registers - frozen_registers)
    if new_registers:
        sys.exit(f"cone_patch: the new netlist has {len(new_registers)} registers that the frozen one lacks, "
                 f"such as {new_registers[:5]}")

    changed = []
    for sink, net in sorted(eco_sinks.items()):
        if sink not in frozen_sinks:
            if sink[0] == "pin":
                sys.exit(f"cone_patch: register pin {sink[1]}/{sink[2]} is not in the frozen netlist")
            continue
        if eco.cone(net) != frozen.cone(frozen_sinks[sink]):
            changed.append(sink)

    # structures of the frozen netlist, found in the routed database by net name or driver name
    frozen_by_cone = {}
    for net in frozen_block.getNets():
        frozen_by_cone.setdefault(frozen.cone(net), net)

    def final_net(frozen_net):
        named = final.findNet(frozen_net.getName())
        if frozen_net.getName() in cut_names and named is not None:
            return named
        port = input_port(frozen_net)
        if port is not None:
            bterm = final.findBTerm(port.getName())
            return bterm.getNet() if bterm is not None else None
        source = driver(frozen_net)
        if source is None:
            return None
        inst = final.findInst(source.getInst().getName())
        if inst is None:
            return None
        iterm = inst.findITerm(source.getMTerm().getName())
        return iterm.getNet() if iterm is not None else None

    cells = []
    nets = []
    made = {}
    serial = [0]

    def copy_gate(eco_net, output_name):
        source = driver(eco_net)
        if source is None or is_sequential(source.getInst()):
            sys.exit(f"cone_patch: net {eco_net.getName()} of the new netlist has no gate behind it")
        inst = source.getInst()
        serial[0] += 1
        name = f"eco_{serial[0]}"
        pins = []
        for iterm in signal_iterms(inst, "INPUT"):
            pins.append((iterm.getMTerm().getName(), materialize(iterm.getNet())))
        pins.append((source.getMTerm().getName(), output_name))
        cells.append((name, inst.getMaster().getName(), pins))
        return output_name

    def materialize(eco_net):
        """A net of the routed database with the function of eco_net."""
        if eco_net is None:
            sys.exit("cone_patch: an input of a copied gate is open in the new netlist")
        name = eco_net.getName()
        if name in made:
            return made[name]
        shape = eco.key(eco_net)
        if shape[0] == "named":
            result = final.findNet(name)
            if result is None:
                sys.exit(f"cone_patch: named net {name} is not in the routed database")
            made[name] = result.getName()
            return made[name]
        if shape[0] == "port":
            bterm = final.findBTerm(shape[1])
            if bterm is None or bterm.getNet() is None:
                sys.exit(f"cone_patch: port {shape[1]} is not in the routed database")
            made[name] = bterm.getNet().getName()
            return made[name]
        if shape[0] == "register":
            inst = final.findInst(shape[1])
            iterm = inst.findITerm(shape[2]) if inst is not None else None
            if iterm is None or iterm.getNet() is None:
                sys.exit(f"cone_patch: register output {shape[1]}/{shape[2]} is not in the routed database")
            made[name] = iterm.getNet().getName()
            return made[name]
        cone = eco.cone(eco_net)
        if cone in frozen_by_cone:
            existing = final_net(frozen_by_cone[cone])
            if existing is not None:
                made[name] = existing.getName()
                return made[name]
        new_net = f"eco_net_{len(nets) + 1}"
        nets.append(new_net)
        made[name] = new_net
        return copy_gate(eco_net, new_net)

    reconnect = []
    drive = []
    for sink in changed:
        net = eco_sinks[sink]
        if sink[0] == "pin":
            inst = final.findInst(sink[1])
            if inst is None or inst.findITerm(sink[2]) is None:
                sys.exit(f"cone_patch: register pin {sink[1]}/{sink[2]} is not in the routed database")
            reconnect.append((sink[1], sink[2], materialize(net)))
        elif sink[0] == "net":
            target = final.findNet(sink[1])
            if target is None:
                sys.exit(f"cone_patch: changed net {sink[1]} is not in the routed database")
            made[sink[1]] = sink[1]
            copy_gate(net, sink[1])
            drive.append(sink[1])
        else:
            sys.exit(f"cone_patch: output port {sink[1]} changes, which this patch does not handle")

    with open(patch_path, "w") as stream:
        stream.write("set eco_changed {\n")
        for sink in changed:
            stream.write("  {" + " ".join(tcl_word(part) for part in sink) + "}\n")
        stream.write("}\nset eco_nets {\n")
        for name in nets:
            stream.write(f"  {tcl_word(name)}\n")
        stream.write("}\nset eco_cells {\n")
        for name, master, pins in cells:
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in pins)
            stream.write(f"  {{{name} {master} {{{connections}}}}}\n")
        stream.write("}\nset eco_driven {\n")
        for name in drive:
            stream.write(f"  {tcl_word(name)}\n")
        stream.write("}\nset eco_reconnect {\n")
        for inst, pin, net in reconnect:
            stream.write(f"  {{{tcl_word(inst)} {pin} {tcl_word(net)}}}\n")
        stream.write("}\n")
    print(f"cone_patch: {len(changed)} changed points ({len(drive)} nets, {len(reconnect)} register pins), "
          f"{len(cells)} cells and {len(nets)} nets to add")
    for sink in changed[:20]:
        print("cone_patch: changed " + " ".join(sink))


main()
