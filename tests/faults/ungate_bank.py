#!/usr/bin/env python3
"""Usage: ungate_bank.py DEF PREFIX...

Deliberate test bug: every clock gate whose instance name, without escapes, starts with one
of the prefixes is bypassed in the DEF. Gates behind gates are bypassed together, so an
antenna gate and the stage gates below it leave their flops on the tree. The loads of its gated clock net move onto the net that feeds its
clock input, so the flops behind it are clocked from the tree without a gate. The DEF is
replaced through a new file, so a copy that shares its data with the original stays intact.
"""
import os
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__.strip())
    path, prefixes = sys.argv[1], tuple(sys.argv[2:])
    with open(path) as file:
        lines = file.readlines()

    # NETS SECTION
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    nets = []
    index = start + 1
    while index < end:
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        nets.append((first, index + 1))
        index += 1

    # Connections stand before the first '+' of a net.
    def split(first, last):
        text = "".join(lines[first:last])
        head, plus, tail = text.partition("+")
        if not plus:
            head, tail = text.rstrip().rstrip(";"), ";\n"
        return head, plus + tail

    gates = {}
    for number, (first, last) in enumerate(nets):
        head, _ = split(first, last)
        for instance, pin in CONNECTION.findall(head):
            if pin in ("CLK", "GCLK") and instance.replace("\\", "").startswith(prefixes) and instance.endswith("u_icg"):
                gates.setdefault(instance, {})[pin] = number
    bypassed = {name: pins for name, pins in gates.items() if "CLK" in pins and "GCLK" in pins}
    if not bypassed:
        raise SystemExit(f"{path}: no clock gate under {', '.join(prefixes)}")

    # MOVE LOADS
    moved = {}
    kept = {}
    for name, pins in bypassed.items():
        head, rest = split(*nets[pins["GCLK"]])
        loads = [f"( {i} {p} )" for i, p in CONNECTION.findall(head) if (i, p) != (name, "GCLK")]
        moved.setdefault(pins["CLK"], []).extend(loads)
        kept[pins["GCLK"]] = re.sub(r"\s*\(.*", "", head.strip(), flags=re.S) + f" ( {name} GCLK ) " + rest
    edited = {}
    for number, loads in moved.items():
        head, rest = split(*nets[number])
        edited[number] = head.rstrip() + " " + " ".join(loads) + " " + rest
    edited.update(kept)

    out = []
    cursor = 0
    for number, (first, last) in enumerate(nets):
        if number in edited:
            out.extend(lines[cursor:first])
            out.append(edited[number] if edited[number].endswith("\n") else edited[number] + "\n")
            cursor = last
    out.extend(lines[cursor:])
    temporary = path + ".fault"
    with open(temporary, "w") as file:
        file.writelines(out)
    os.replace(temporary, path)
    print(f"{len(bypassed)} clock gates bypassed, {sum(len(l) for l in moved.values())} loads moved")


if __name__ == "__main__":
    main()
