#!/usr/bin/env python3
"""Usage: views_scan.py NETLIST OUT MODE=SDC..."""
import os
import re
import sys

from scan_shift import parse

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
SPARE = re.compile(r"^spare_c\d+_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
LATCH = re.compile(r"^(DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
CONTROLS = ("scan_en", "test_mode")
MODES = ("func", "shift")


def driver_map(instances):
    drivers = {}
    for index, (_, _, pins) in enumerate(instances):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (index, pin)
    return drivers


def trace_scan(net, drivers, instances, assigned):
    """Follow a scan path back to the previous flop or a port. Returns (kind, where,
    inverters, latches)."""
    inverters = latches = 0
    for _ in range(64):
        net = assigned.get(net, net)
        if net not in drivers:
            return ("net", net, inverters, latches)
        index, pin = drivers[net]
        master, name, pins = instances[index]
        if SCAN_FLOP.match(master) and pin == "QN":
            return ("flop", index, inverters, latches)
        if INVERTER.match(master):
            inverters += 1
            net = pins.get("A", "")
        elif BUFFER.match(master):
            net = pins.get("A", "")
        elif LATCH.match(master) and pin == "Q":
            latches += 1
            net = pins.get("D", "")
        else:
            return ("logic", f"{name} ({master})", inverters, latches)
    return ("net", net, inverters, latches)


def trace_clock(net, drivers, instances, assigned, ports):
    for _ in range(64):
        net = assigned.get(net, net)
        if net in ports:
            return net
        if net not in drivers:
            return None
        index, _ = drivers[net]
        master, _, pins = instances[index]
        if CLOCK_GATE.match(master):
            net = pins.get("CLK", "")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = pins.get("A", "")
        else:
            return None
    return None


def through_tree(net, drivers, instances, assigned):
    """The port behind a buffer and inverter tree, and whether the tree inverts."""
    inverted = False
    for _ in range(64):
        net = assigned.get(net, net)
        if net not in drivers:
            return net, inverted
        index, _ = drivers[net]
        master, _, pins = instances[index]
        if INVERTER.match(master):
            inverted = not inverted
        elif not BUFFER.match(master):
            return None, inverted
        net = pins.get("A", "")
    return None, inverted


def case_values(pairs):
    """The test controls' values by mode. Every SDC of a mode, one a corner, must agree."""
    values = {}
    for pair in pairs:
        mode, _, path = pair.partition("=")
        if mode not in MODES or not path:
            raise SystemExit(f"{pair}: expected MODE=SDC with a mode of {', '.join(MODES)}")
        own = {}
        with open(path) as file:
            for line in file:
                found = re.match(r"\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?(\w+)\}?\]", line)
                if found:
                    own[(found.group(2), mode)] = found.group(1)
        for port in CONTROLS:
            if (port, mode) not in own:
                raise SystemExit(f"{path}: no case analysis on {port}")
            if values.get((port, mode), own[(port, mode)]) != own[(port, mode)]:
                raise SystemExit(f"{path}: {port} differs from the other {mode} constraints")
        values.update(own)
    for mode in MODES:
        if (CONTROLS[0], mode) not in values:
            raise SystemExit(f"no constraints of mode {mode}")
    return values


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__.strip())
    netlist, out = sys.argv[1:3]
    ports, instances, assigned = parse(netlist)
    if not instances:
        raise SystemExit(f"{netlist}: no instances read")
    for port in ("scan_in", "scan_out") + CONTROLS:
        if port not in ports:
            raise SystemExit(f"{netlist}: no port {port}")
    chain_count = ports["scan_in"][1]
    if ports["scan_out"][1] != chain_count:
        raise SystemExit(f"{netlist}: {chain_count} scan inputs but {ports['scan_out'][1]} scan outputs")
    input_nets = set()
    for name, (direction, width) in ports.items():
        if direction == "input":
            input_nets.update([name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)])
    drivers = driver_map(instances)
    values = case_values(sys.argv[3:])

    # CHAINS
    faults = []
    chains = []
    on_chain = set()
    for chain in range(chain_count):
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        members, inverters, latches = [], 0, 0
        net = scan_out
        while True:
            kind, where, path_inverters, path_latches = trace_scan(net, drivers, instances, assigned)
            inverters += path_inverters
            latches += path_latches
            if kind == "flop" and where not in on_chain and where not in members:
                members.append(where)
                net = instances[where][2].get("SI", "")
                continue
            if kind == "net" and where == scan_in and members:
                break
            behind = instances[members[-1]][1] if members else scan_out
            if kind == "flop":
                faults.append(f"chain {chain}: {behind} loops back or joins another chain")
            else:
                faults.append(f"chain {chain}: {behind} is reached from {kind} {where}, not {scan_in}")
            members = None
            break
        if members is None:
            chains.append(None)
            continue
        members.reverse()
        on_chain.update(members)
        clocks = {}
        for index in members:
            clock = trace_clock(instances[index][2].get("CLK", ""), drivers, instances, assigned, input_nets)
            clocks[clock] = clocks.get(clock, 0) + 1
        if None in clocks:
            faults.append(f"chain {chain}: {clocks[None]} flops have a clock that cannot be traced to a port")
        inverted = (len(members) + inverters) % 2 == 1
        chains.append((scan_in, scan_out, clocks, members, latches, inverted))

    # Spare flops stay off the chains with SE tied low, free or used by a metal change.
    scan_flops = [i for i, (master, _, _) in enumerate(instances) if SCAN_FLOP.match(master)]
    spares = [i for i in scan_flops if SPARE.match(instances[i][1])]
    scan_flops = [i for i in scan_flops if i not in spares]
    left = [instances[i][1] for i in scan_flops if i not in on_chain]
    if left:
        faults.append(f"{len(left)} scan flops on no chain, the first {left[0]}")
    on_chain_spares = [instances[i][1] for i in spares if i in on_chain]
    if on_chain_spares:
        faults.append(f"{len(on_chain_spares)} spare flops on a chain, the first {on_chain_spares[0]}")

    # TEST CONTROLS
    enabled = 0
    for index, (master, name, pins) in enumerate(instances):
        if index in spares:
            continue
        if SCAN_FLOP.match(master) or CLOCK_GATE.match(master):
            source, inverted = through_tree(pins.get("SE", ""), drivers, instances, assigned)
            if source != "scan_en" or inverted:
                faults.append(f"SE of {name} comes from {'inverted ' if inverted else ''}{source or 'logic'}, "
                              "not scan_en")
            else:
                enabled += 1

    if faults:
        print("\n".join(faults[:40]))
        raise SystemExit(f"FAIL: {len(faults)} faults in the scan chains of {netlist}")

    # DESCRIPTION
    lines = [f"Scan chains of {os.path.basename(netlist)}, traced from each scan output back to its scan input.",
             "Every flop outputs QN, so each flop inverts, and the last column gives what scan_out",
             "returns of the bit shifted in.",
             "",
             f"{'chain':<6} {'scan_in':<12} {'scan_out':<13} {'clock':<9} {'flops':>6} {'lockups':>8}  scan_out",
             ]
    for chain, (scan_in, scan_out, clocks, members, latches, inverted) in enumerate(chains):
        clock = "+".join(sorted(clocks))
        lines.append(f"{chain:<6} {scan_in:<12} {scan_out:<13} {clock:<9} {len(members):>6} {latches:>8}  "
                     f"{'inverted' if inverted else 'true'}")
    lines += ["",
              f"{len(on_chain)} scan flops, all on the chains, and {len(spares)} spare flops off them.",
              f"scan_en reaches the SE pin of {enabled} flops",
              "and clock gates through buffers and inverter pairs only.",
              "",
              f"{'port':<10} " + " ".join(f"{mode:>6}" for mode in MODES),
              ]
    for port in CONTROLS:
        lines.append(f"{port:<10} " + " ".join(f"{values[(port, mode)]:>6}" for mode in MODES))
    lines += ["", "Chain order, from scan_in to scan_out", ""]
    for chain, (_, _, _, members, _, _) in enumerate(chains):
        lines += [f"{chain} {instances[index][1]}" for index in members]
    with open(out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[:len(chains) + 14]))


if __name__ == "__main__":
    main()
