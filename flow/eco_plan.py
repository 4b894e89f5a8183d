"""Functional ECO plan: the cells that the registers' new next-state logic needs."""
import argparse
import fnmatch
import glob
import sys

from eco_netlist import BUFFER, Netlist, is_output, read_functions, truth_tables

parser = argparse.ArgumentParser()
parser.add_argument("--layout", required=True, help="netlist of the routed database")
parser.add_argument("--synthesis", required=True, help="netlist synthesized from the new RTL")
parser.add_argument("--old-synthesis", help="netlist synthesized from the old RTL, for the bounds")
parser.add_argument("--registers", required=True, help="pattern of the registers to patch")
parser.add_argument("--libraries", required=True, help="glob of the Liberty files")
parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
parser.add_argument("--plan", required=True, help="Tcl plan to write")
args = parser.parse_args()

layout = Netlist(args.layout)
synthesis = Netlist(args.synthesis)
functions = read_functions(sorted(glob.glob(args.libraries)))

# REGISTERS AND THEIR SUPPORT
registers = sorted(name for name in synthesis.cells
                   if fnmatch.fnmatchcase(name, args.registers) and synthesis.sequential(name))
if not registers:
    sys.exit(f"no register matches {args.registers}")
for name in registers:
    if name not in layout.cells:
        sys.exit(f"register {name} is not in the layout")

new_inputs = {name: synthesis.cells[name][1]["D"] for name in registers}
old_inputs = {name: layout.cells[name][1]["D"] for name in registers}
new_cone = synthesis.cone(new_inputs.values())
old_cone = layout.cone(old_inputs.values())


def leaves_of(netlist, cone):
    found = set()
    for cell in cone:
        master, connections = netlist.cells[cell]
        for pin, net in connections.items():
            if is_output(master, pin):
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                sys.exit(f"{net} at {cell}/{pin} has no driver")
            if driver[0] not in cone:
                found.add((driver[0], driver[1]))
    return found


new_leaves = leaves_of(synthesis, new_cone)
old_leaves = leaves_of(layout, old_cone)
for cell, pin in new_leaves | old_leaves:
    for netlist in (synthesis, layout):
        if cell not in netlist.cells or not netlist.sequential(cell):
            sys.exit(f"the cone starts at {cell}/{pin}, which is not a register of both netlists")
support = sorted(new_leaves | old_leaves)
if len(support) > 16:
    sys.exit(f"the cones depend on {len(support)} register outputs, too many to tabulate")

new_table = truth_tables(synthesis, new_cone, [synthesis.cells[c][1][p] for c, p in support], functions)
old_table = truth_tables(layout, old_cone, [layout.cells[c][1][p] for c, p in support], functions)

# CHANGED REGISTERS
changed = [name for name in registers if new_table[new_inputs[name]] != old_table[old_inputs[name]]]
print(f"{len(registers)} registers, {len(changed)} with a new next state, "
      f"support {len(support)} register outputs")

# NEW LOGIC
# A net of the new logic whose function already exists in the layout reuses that net.
# Copies inside the old logic come first, since the flow placed them beside it, and the
# registers' own outputs last.
existing = {}
for cell in sorted(old_cone):
    master, connections = layout.cells[cell]
    for pin, net in connections.items():
        if is_output(master, pin):
            existing.setdefault(old_table[net], net)
for (cell, pin), net in zip(support, [layout.cells[c][1][p] for c, p in support]):
    existing.setdefault(old_table[net], net)

added = {}
net_names = {}


def build(net):
    value = new_table[net]
    if value in existing:
        return existing[value]
    if net in net_names:
        return net_names[net]
    cell, pin = synthesis.driver[net]
    master, connections = synthesis.cells[cell]
    name = f"{args.prefix}{len(added)}"
    net_names[net] = f"{name}_{pin}"
    added[name] = (master, {})
    for input_pin, input_net in connections.items():
        if not is_output(master, input_pin):
            added[name][1][input_pin] = build(input_net)
    added[name][1][pin] = net_names[net]
    return net_names[net]


reconnect = []
for name in changed:
    source = build(new_inputs[name])
    # Hold buffers in front of the register stay, and take the new logic at their input.
    cell, pin = name, "D"
    net = old_inputs[name]
    while True:
        driver, _ = layout.driver[net]
        master, connections = layout.cells[driver]
        if not BUFFER.match(master) or len(layout.loads[net]) != 1:
            break
        cell, pin, net = driver, "A", connections["A"]
    reconnect.append((cell, pin, source))

# DEAD LOGIC
# Old cells whose outputs then drive nothing are removed, from the registers back.
moved = {(cell, pin) for cell, pin, _ in reconnect}
loads = {net: [load for load in layout.loads.get(net, []) if load not in moved] for net in layout.loads}
for name, (master, pins) in added.items():
    for pin, net in pins.items():
        if not is_output(master, pin):
            loads.setdefault(net, []).append((name, pin))
removed = set()
candidates = set(old_cone)
while True:
    dead = set()
    for cell in candidates - removed:
        master, connections = layout.cells[cell]
        outputs = [net for pin, net in connections.items() if is_output(master, pin)]
        if all(not [load for load in loads.get(net, []) if load[0] not in removed] for net in outputs):
            dead.add(cell)
    if not dead:
        break
    removed |= dead

for cell, pin, net in reconnect:
    if layout.driver.get(net, (None,))[0] in removed:
        sys.exit(f"the new logic reuses {net}, whose driver is removed")

# PLAN
with open(args.plan, "w") as handle:
    handle.write(f"set eco_changed_registers {{{' '.join('{' + n + '}' for n in changed)}}}\n")
    handle.write(f"set eco_removed {{{' '.join('{' + n + '}' for n in sorted(removed))}}}\n")
    handle.write("set eco_added {\n")
    for name, (master, pins) in added.items():
        pairs = " ".join(f"{pin} {{{net}}}" for pin, net in pins.items())
        handle.write(f"  {{{name} {master} {{{pairs}}}}}\n")
    handle.write("}\n")
    handle.write("set eco_reconnected {\n")
    for cell, pin, net in reconnect:
        handle.write(f"  {{{{{cell}}} {pin} {{{net}}}}}\n")
    handle.write("}\n")
print(f"{len(added)} cells added, {len(removed)} removed, {len(reconnect)} register inputs reconnected")
print(f"cones: {len(old_cone)} cells in the layout, {len(new_cone)} in the new synthesis")

# BOUNDS
# The logic that synthesis gives the changed registers, from the old and the new RTL.
new_logic = len(synthesis.cone([new_inputs[name] for name in changed]))
print(f"changed registers' logic in the new synthesis: {new_logic} cells")
if args.old_synthesis:
    old_synthesis = Netlist(args.old_synthesis)
    old_logic = len(old_synthesis.cone([old_synthesis.cells[name][1]["D"] for name in changed]))
    print(f"changed registers' logic in the old synthesis: {old_logic} cells")
