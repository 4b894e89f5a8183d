#!/usr/bin/env python3
"""Usage: rev2_wrong_gate.py NETLIST

Deliberate test bug for the equivalence proof of revision 2: the spare NAND2 that takes the
core reset into the sticky SATURATED bit becomes a NOR2, so the reset no longer clears the
bit and it sets on the first cycle after reset. The gate is found through the plan beside the
netlist (rev2_plan.txt), and the netlist is replaced through a new file, so a copy that shares
its data stays intact.
"""
import os
import re
import sys


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__.strip())
    path = sys.argv[1]
    plan_path = os.path.join(os.path.dirname(path), "rev2_plan.txt")

    # GATE OF THE PLAN
    with open(plan_path) as plan:
        lines = [line.split() for line in plan if line.strip()]
    reset = next((fields[1] for fields in lines
                  if fields[0] == "pin" and fields[2:] == ["u_rst_core.u_bypass", "Y"]), None)
    gate = next((fields[1] for fields in lines if fields[0] == "gate" and fields[2] == "NAND2"
                 and reset in fields[3:]), None)
    if gate is None:
        raise SystemExit(f"{plan_path}: no NAND2 takes the core reset")

    # MASTER
    with open(path) as file:
        text = file.read()
    instance = re.compile(r"\bNAND2(x\w+_ASAP7_75t_\w+)(\s+)(\S+)"
                          r"(\s*\([^;]*?\.Y\(\s*" + re.escape(gate) + r"\s*\))")
    matches = list(instance.finditer(text))
    if len(matches) != 1:
        raise SystemExit(f"{path}: {len(matches)} NAND2 cells drive {gate}, expected 1")
    match = matches[0]
    text = text[:match.start()] + f"NOR2{match[1]}{match[2]}{match[3]}{match[4]}" + text[match.end():]

    temporary = path + ".fault"
    with open(temporary, "w") as file:
        file.write(text)
    os.replace(temporary, path)
    print(f"{match[3]} (output {gate}) is now NOR2{match[1]}")


if __name__ == "__main__":
    main()
