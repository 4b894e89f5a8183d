#!/usr/bin/env python3
"""Usage: scan_netlist.py swap-si|hold-se NETLIST

Deliberate test bug in a copy of the final netlist, for the scan shift check.
  swap-si  swaps the scan inputs of the first register port flop and the first accumulator
           flop. They lie on chains of different clocks, so both chains are crossed.
  hold-se  ties the scan enable of the first accumulator flop low, so the chain keeps its
           wiring but that flop loads its functional input while the chain shifts.
The netlist is replaced through a new file, so a copy that shares its data stays intact.
"""
import os
import re
import sys

STATEMENT = re.compile(r"\bSDFH\w*_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)


def first_pin(text, prefix, pin):
    """(start, end, flop) of the net on pin of the first scan flop whose name starts with prefix."""
    connection = re.compile(rf"\.{pin}\(\s*([^()]*?)\s*\)")
    for match in STATEMENT.finditer(text):
        name = match[1].lstrip("\\")
        found = connection.search(match[2]) if name.startswith(prefix) else None
        if found:
            return match.start(2) + found.start(1), match.start(2) + found.end(1), name
    raise SystemExit(f"no scan flop under {prefix} with a {pin} connection")


# An escaped name ends at white space, so one is kept after it.
def placed(net):
    return net + " " if net.startswith("\\") else net


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("swap-si", "hold-se"):
        raise SystemExit(__doc__.strip())
    mode, path = sys.argv[1:]
    with open(path) as file:
        text = file.read()

    if mode == "swap-si":
        first, second = sorted([first_pin(text, "u_cfg.", "SI"), first_pin(text, "u_acc0.", "SI")])
        first_net = text[first[0]:first[1]]
        second_net = text[second[0]:second[1]]
        text = text[:first[0]] + placed(second_net) + text[first[1]:second[0]] + placed(first_net) + text[second[1]:]
        change = f"SI of {first[2]} ({first_net}) and {second[2]} ({second_net}) swapped"
    else:
        start, end, flop = first_pin(text, "u_acc0.", "SE")
        change = f"SE of {flop} ({text[start:end]}) tied to 0"
        text = text[:start] + "1'b0" + text[end:]

    temporary = path + ".fault"
    with open(temporary, "w") as file:
        file.write(text)
    os.replace(temporary, path)
    print(change)


if __name__ == "__main__":
    main()
