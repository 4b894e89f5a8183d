#!/usr/bin/env python3
"""Usage: views_budgets.py MODEL_SDC LIBERTY [MODEL_SDC LIBERTY]...

Each LIBERTY is judged against the model SDC before it, that of its corner, and needs
timing/NAME.ports beside it, as the session that wrote it leaves it.
"""
import os
import re
import shlex
import sys


# LIBERTY
def liberty_groups(path):
    """Return the top group as (name, args, attributes, subgroups)."""
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(name, args):
        nonlocal position
        attributes = {}
        subgroups = []
        while tokens[position] != "}":
            word = tokens[position]
            if tokens[position + 1] == ":":
                attributes[word] = tokens[position + 2].strip('"')
                position += 3
                if tokens[position] == ";":
                    position += 1
                continue
            if tokens[position + 1] != "(":
                raise SystemExit(f"{path}: cannot read near {' '.join(tokens[position:position + 6])}")
            end = tokens.index(")", position)
            values = [t.strip('"') for t in tokens[position + 2:end] if t != ","]
            position = end + 1
            if tokens[position] == "{":
                position += 1
                subgroups.append(group(word, values))
                position += 1
            else:
                attributes.setdefault(word, values)
                if tokens[position] == ";":
                    position += 1
        return (name, args, attributes, subgroups)

    if tokens[0] != "library":
        raise SystemExit(f"{path}: no library group")
    end = tokens.index(")")
    position = end + 2
    return group("library", tokens[2:end])


def numbers(text):
    return [float(v) for v in re.split(r"[,\s]+", text.strip()) if v]


def first(value):
    return value[0] if isinstance(value, list) else value


def table(table_group, templates):
    """Return (variables, indices, rows) of a lookup table."""
    _, args, attributes, _ = table_group
    template = templates.get(args[0] if args else "scalar", {})
    variables = [template[f"variable_{i}"] for i in (1, 2) if f"variable_{i}" in template]
    indices = [numbers(first(attributes.get(f"index_{i}", template.get(f"index_{i}"))))
               for i in range(1, len(variables) + 1)]
    rows = [numbers(row) for row in attributes["values"]]
    return variables, indices, rows


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 1, 0.0
    for low in range(len(axis) - 1):
        if value <= axis[low + 1] or low == len(axis) - 2:
            return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])


def lookup(table_group, templates, point):
    """The table's value at point, a dict from variable name to value (others at index 0)."""
    variables, indices, rows = table(table_group, templates)
    if not variables:
        return rows[0][0]
    spots = [interpolate(axis, point.get(variable, axis[0])) for variable, axis in zip(variables, indices)]
    if len(spots) == 1:
        low, high, fraction = spots[0]
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return line[low] + fraction * (line[high] - line[low])
    (r0, r1, fr), (c0, c1, fc) = spots
    top = rows[r0][c0] + fc * (rows[r0][c1] - rows[r0][c0])
    bottom = rows[r1][c0] + fc * (rows[r1][c1] - rows[r1][c0])
    return top + fr * (bottom - top)


def port_arcs(path, load):
    """{port: {kind: value}} at zero slew and the given load."""
    library = liberty_groups(path)
    templates = {g[1][0]: g[2] for g in library[3] if g[0] == "lu_table_template"}
    cells = [g for g in library[3] if g[0] == "cell"]
    if len(cells) != 1:
        raise SystemExit(f"{path}: expected one cell, found {len(cells)}")
    pins = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append((group, group[2].get("direction")))
        elif group[0] == "bus":
            pins += [(pin, pin[2].get("direction", group[2].get("direction")))
                     for pin in group[3] if pin[0] == "pin"]
    arcs = {}
    for pin, direction in pins:
        name = pin[1][0]
        entry = arcs.setdefault(name, {"direction": direction})
        # An output's own net is part of the table's load.
        point = {"total_output_net_capacitance": load + float(pin[2].get("capacitance", 0))}
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            kind = timing[2].get("timing_type")
            related = timing[2].get("related_pin")
            values = [lookup(t, templates, point) for t in timing[3]
                      if t[0] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if not values:
                continue
            if kind in ("setup_rising", "hold_rising"):
                entry[kind] = (related, max(values))
            elif kind == "rising_edge":
                key = "output_early" if "sdf_cond" in timing[2] else "output_late"
                entry[key] = (related, min(values) if key == "output_early" else max(values))
    return arcs


# How far, in ps, an arc's margin may stand from the timer's slack beyond the reconvergence
# credit. The model's tables are written to 0.01 ps and at the session's clock slew, and the
# two-lane block's cfg_rdata[15], whose register shares the whole clock path with the
# reference register, read 0.12 ps beyond the credit bound at SS.
AGREEMENT = 1.0


# CONSTRAINTS
def budgets(path):
    clocks, uncertainty, derate, delays, load = {}, {}, {}, [], None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "create_clock":
                name = re.search(r"-name (\S+)", line).group(1)
                clocks[name] = float(re.search(r"-period (\S+)", line).group(1))
            elif words[0] == "set_clock_uncertainty":
                uncertainty["setup" if "-setup" in words else "hold"] = float(words[2])
            elif words[0] == "set_timing_derate" and words[-1] in ("-cell_delay",):
                derate[words[1][1:]] = float(words[2])
            elif words[0] == "set_load" and "[all_outputs]" in words:
                load = float(words[1])
            elif words[0] in ("set_input_delay", "set_output_delay"):
                side, value = re.search(r"-(max|min) (\S+)", line).groups()
                clock = re.search(r"-clock (\S+)", line).group(1)
                ports = re.search(r"\[get_ports (?:\{([^}]*)\}|([^\]\s]+))\]", line)
                for pattern in (ports.group(1) or ports.group(2)).split():
                    regex = re.escape(pattern).replace(r"\*", ".*")
                    delays.append((words[0][4:].split("_")[0], side, regex, clock, float(value)))
    if not clocks or load is None or len(uncertainty) != 2 or len(derate) != 2:
        raise SystemExit(f"{path}: clocks, uncertainty, cell derates or output load not found")
    return clocks, uncertainty, derate, delays, load


def port_budget(port, direction, delays):
    found = {}
    for kind, side, regex, clock, value in delays:
        if kind == direction and re.fullmatch(regex, port):
            found[side] = (clock, value)
    return found


def session(liberty):
    path = os.path.join(os.path.dirname(liberty), "timing",
                        os.path.basename(liberty).replace(".lib", ".ports"))
    slacks, references = {}, {}
    with open(path) as file:
        for line in file:
            words = shlex.split(line.replace("{", '"').replace("}", '"'))
            if words and words[0] == "port":
                slacks[words[1]] = [float(v) if v else None for v in words[2:4]]
            elif words and words[0] == "reference":
                references[words[1]] = (float(words[2]), float(words[3]))
    return slacks, references


def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
        raise SystemExit(__doc__.strip())
    faults, notes = [], []
    print("Port arcs at zero input slew and the output load against the budgets of each view's")
    print("constraints. Margin is the slack that the arc leaves at the budget, timer the slack that")
    print("the same session gave at the port, both in ps. Each group of ports shows its worst bit.\n")
    for sdc, liberty in zip(sys.argv[1::2], sys.argv[2::2]):
        clocks, uncertainty, derate, delays, load = budgets(sdc)
        view = os.path.basename(liberty)
        arcs = port_arcs(liberty, load)
        slacks, references = session(liberty)
        rows = {}
        largest_credit = 0.0
        for port, entry in arcs.items():
            direction = entry["direction"]
            if direction not in ("input", "output"):
                continue
            budget = port_budget(port, direction, delays)
            if not budget:
                if any(kind in entry for kind in ("setup_rising", "output_late")):
                    notes.append(f"{view}: {port} has arcs but no budget in these constraints")
                continue
            if "max" not in budget or "min" not in budget:
                faults.append(f"{view}: {port} lacks a min or max budget")
                continue
            clock, maximum = budget["max"]
            minimum = budget["min"][1]
            early, late = references[clock]
            period = clocks[clock]
            timer = slacks.get(port, [None, None])
            if direction == "input":
                setup, hold = entry.get("setup_rising"), entry.get("hold_rising")
                if not setup or not hold:
                    if timer[0] is not None:
                        faults.append(f"{view}: {port} is timed but has no setup or hold arc")
                    continue
                checks = {"setup": (setup[1], period - uncertainty["setup"] - maximum - late - setup[1]),
                          "hold": (hold[1], early + minimum - uncertainty["hold"] - hold[1])}
            else:
                out_late, out_early = entry.get("output_late"), entry.get("output_early")
                if not out_late or not out_early:
                    faults.append(f"{view}: {port} has no clock-to-output arc")
                    continue
                # Delay arcs carry no derate, which the reader applies as the block's timer did.
                checks = {"setup": (out_late[1], period + early - maximum - uncertainty["setup"]
                                    - derate["late"] * out_late[1]),
                          "hold": (out_early[1], derate["early"] * out_early[1] - late + minimum
                                   - uncertainty["hold"])}
            group = re.sub(r"\[\d+\]$", "", port)
            for index, (check, (arc, margin)) in enumerate(checks.items()):
                slack = timer[index]
                # The timer removes the reconvergence pessimism of the clock path that the port
                # register shares with the reference register, which a model cannot hold. That
                # credit is never above the reference's own early-late spread, and equals it
                # where the two registers share the whole clock path. Model and timer agree
                # within AGREEMENT on either side of that range.
                if slack is None:
                    faults.append(f"{view}: {port} has a {check} arc but the timer found no path")
                elif not -AGREEMENT <= slack - margin <= late - early + AGREEMENT:
                    faults.append(f"{view}: {port} {check} margin {margin:.1f} ps, timer {slack:.1f} ps")
                else:
                    largest_credit = max(largest_credit, slack - margin)
                if check == "setup" and margin < 0:
                    faults.append(f"{view}: {port} misses its setup budget by {-margin:.1f} ps")
                key = (group, check)
                if key not in rows or margin < rows[key][4]:
                    rows[key] = (direction, clock, maximum if check == "setup" else minimum, arc, margin, slack)
        print(f"{view}, against {sdc} at {load:g} fF")
        print(f"  {'ports':<12} {'dir':<6} {'check':<6} {'clock':<9} {'budget':>7} {'arc':>8} {'margin':>8} {'timer':>8}")
        for (group, check), (direction, clock, budget, arc, margin, slack) in sorted(rows.items()):
            timer = "" if slack is None else f"{slack:8.1f}"
            print(f"  {group:<12} {direction:<6} {check:<6} {clock:<9} {budget:7.0f} {arc:8.1f} {margin:8.1f} {timer:>8}")
            if check == "hold" and margin < 0:
                notes.append(f"{view}: {group} is {-margin:.1f} ps under its minimum budget without an input "
                             "driver, whose own delay the sign-off constraints count")
        print(f"  The timer's reconvergence credit is at most {largest_credit:.1f} ps.\n")
    for note in notes:
        print("note:", note)
    if faults:
        print("\n".join(faults))
        raise SystemExit(f"FAIL: {len(faults)} port arcs disagree with their budgets or the timer")
    print("pass: every port arc agrees with the timer and meets its setup budget")


if __name__ == "__main__":
    main()
