#!/usr/bin/env python3
"""Usage: eco_flop_names.py PLAN LADDER NETLIST

Gives the spare flops that a metal ECO plan takes the names of the registers that synthesis
of the patched RTL gives them (its ladder.txt), so that the equivalence proof pairs them by
name. NETLIST is rewritten in place and must be a copy.
"""
import os
import re
import sys

DATA_BIT = re.compile(r"u_out\.g_out\[(\d+)\]\.data_q\[(\d+)\]$")
INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+ |\S+)(\s*\()([^;]*?)\);", re.M | re.S)


def fail(message):
    raise SystemExit(f"eco_flop_names: {message}")


# RTL REGISTER OF A PLAN FLOP
# A flop near the sixteen bits of one output component is that component's full-scale flag
# (cir_data[16c +: 16], with cir_data[64p +: 64] from g_out[p]), and the flop near all the
# flags is the sticky SATURATED bit.
def register_of(near, flops):
    bits = [DATA_BIT.match(item) for item in near]
    if len(near) == 16 and all(bits):
        positions = sorted(64 * int(bit[1]) + int(bit[2]) for bit in bits)
        if positions[0] % 16 == 0 and positions == list(range(positions[0], positions[0] + 16)):
            return f"u_out/component_full[{positions[0] // 16}]"
    if near and all(item in flops for item in near):
        return "u_regs/saturated"
    return None


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__.strip())
    plan_path, ladder_path, netlist_path = sys.argv[1:]

    # PLAN FLOPS
    flops = {}
    with open(plan_path) as plan:
        for line in plan:
            fields = line.split()
            if fields and fields[0] == "flop":
                register = register_of(fields[3:], flops)
                if register is None:
                    fail(f"{plan_path}: no RTL register is known for flop {fields[1]}")
                flops[fields[1]] = register

    # SYNTHESIZED NAMES
    instances = {}
    with open(ladder_path) as ladder:
        for line in ladder:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 6 and fields[1] == "kept":
                instances[fields[0]] = (fields[2].replace("/", "."), fields[3])
    names = {}
    for output, register in flops.items():
        if register not in instances:
            fail(f"{ladder_path} keeps no register {register}")
        name, pin = instances[register]
        if pin != "QN":
            fail(f"{register} is read from {pin} after synthesis, and a spare flop has only QN")
        names[output] = name

    # RENAME
    with open(netlist_path) as file:
        text = file.read()
    present = {match[3].strip().lstrip("\\") for match in INSTANCE.finditer(text)}
    found = {}

    def rename(match):
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*(\S+?)\s*\)", match[5]))
        output = connections.get("QN")
        if output not in names:
            return match[0]
        if output in found:
            fail(f"{netlist_path}: {output} has two flops, {found[output]} and {match[3].strip()}")
        found[output] = match[3].strip()
        return f"{match[1]}{match[2]} \\{names[output]} {match[4]}{match[5]});"

    text = INSTANCE.sub(rename, text)
    unplaced = sorted(set(names) - set(found))
    if unplaced:
        fail(f"{netlist_path}: no flop drives {', '.join(unplaced)}")

    # Every register that synthesis keeps and the layout lacks must be one of the plan's flops,
    # because the proof pairs no other register by name.
    missing = {name for name, _ in instances.values()} - present - set(names.values())
    if missing:
        fail(f"{netlist_path} lacks {len(missing)} registers that no plan flop stands for: "
             + ", ".join(sorted(missing)[:5]))
    taken = set(names.values()) & present
    if taken:
        fail(f"{netlist_path} already has {', '.join(sorted(taken))}")

    temporary = netlist_path + ".names"
    with open(temporary, "w") as file:
        file.write(text)
    os.replace(temporary, netlist_path)
    for output in sorted(found, key=lambda net: names[net]):
        print(f"{found[output]} (QN {output}) is {names[output]}")


if __name__ == "__main__":
    main()
