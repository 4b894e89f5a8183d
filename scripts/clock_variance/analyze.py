#!/usr/bin/env python3
"""Summarize branch_arrival.tcl outputs: gate-branch arrival spread and the skew across
the hold buffers' paths. Usage: analyze.py PREFIX [PREFIX ...] (PREFIX = ba_<level>_<variant>_<stage>_<corner>)."""
import sys, statistics as st, collections, math

def tcl_split(line):
    out, cur, depth, i = [], "", 0, 0
    for ch in line:
        if ch == "{":
            if depth: cur += ch
            depth += 1
        elif ch == "}":
            depth -= 1
            if depth: cur += ch
        elif ch == " " and depth == 0:
            out.append(cur); cur = ""
        else:
            cur += ch
    out.append(cur)
    return out

def num(x):
    try:
        v = float(x)
        return None if math.isnan(v) else v
    except ValueError:
        return None

def pct(xs, p):
    xs = sorted(xs)
    if not xs: return float("nan")
    k = (len(xs) - 1) * p / 100.0
    f = int(k); c = min(f + 1, len(xs) - 1)
    return xs[f] + (xs[c] - xs[f]) * (k - f)

def load(prefix):
    flops = {}
    for line in open(prefix + ".flops.txt"):
        name, gate, levels, leaf, arr = tcl_split(line.strip())
        flops[name] = (gate, int(levels), leaf, num(arr))
    gates = {}
    for line in open(prefix + ".gates.txt"):
        name, clk, gclk, level, cells, nflops = tcl_split(line.strip())
        gates[name] = dict(clk=num(clk), gclk=num(gclk), level=int(level), cells=int(cells), flops=int(nflops))
    holds = []
    for line in open(prefix + ".holds.txt"):
        f = tcl_split(line.strip())
        holds.append(dict(name=f[0], launch=f[1], capture=f[2], lgate=f[3], cgate=f[4],
                          larr=num(f[5]), carr=num(f[6]), pin=f[7]))
    return flops, gates, holds

def kind(h):
    if h["launch"] in ("port", "none") or h["capture"] in ("port", "none"):
        return "port"
    if h["lgate"] == "sram" or h["cgate"] == "sram":
        return "sram"
    if h["lgate"] == h["cgate"]:
        return "same gate" if h["lgate"] != "port" else "both ungated"
    if "port" in (h["lgate"], h["cgate"]):
        return "ungated-gated"
    return "two gates"

def summary(prefix):
    flops, gates, holds = load(prefix)
    by_gate = collections.defaultdict(list)
    for name, (gate, levels, leaf, arr) in flops.items():
        if arr is not None:
            by_gate[gate].append(arr)
    means = {g: st.mean(v) for g, v in by_gate.items() if v}
    gm = [m for g, m in means.items() if g != "port"]
    allarr = [a for (_, _, _, a) in flops.values() if a is not None]
    out = collections.OrderedDict()
    out["flops"] = len(flops)
    out["flop arrival min/mean/max"] = "%.1f / %.1f / %.1f" % (min(allarr), st.mean(allarr), max(allarr))
    out["gate-branch mean arrival p5/p50/p95 (ps)"] = "%.1f / %.1f / %.1f" % (pct(gm, 5), pct(gm, 50), pct(gm, 95))
    out["gate-branch mean arrival sd (ps)"] = "%.1f" % st.pstdev(gm)
    out["ungated flops mean arrival (ps)"] = "%.1f" % means.get("port", float("nan"))
    # within-gate spread
    spreads = [max(v) - min(v) for g, v in by_gate.items() if g != "port" and len(v) > 1]
    out["within-gate spread median (ps)"] = "%.1f" % st.median(spreads)
    kinds = collections.Counter(kind(h) for h in holds)
    out["hold buffers"] = len(holds)
    for k in ("two gates", "same gate", "ungated-gated", "both ungated", "sram", "port"):
        out["  holds: " + k] = kinds.get(k, 0)
    sk = [h["carr"] - h["larr"] for h in holds if kind(h) == "two gates" and h["carr"] is not None and h["larr"] is not None]
    if sk:
        out["two-gate holds: capture-launch skew p10/p50/p90 (ps)"] = "%.1f / %.1f / %.1f" % (pct(sk, 10), pct(sk, 50), pct(sk, 90))
        out["two-gate holds with skew > 10 ps"] = sum(1 for s in sk if s > 10)
    pairs = collections.Counter((h["lgate"], h["cgate"]) for h in holds if kind(h) == "two gates")
    out["distinct launch/capture gate pairs"] = len(pairs)
    return out, flops, gates, holds, means

if __name__ == "__main__":
    for prefix in sys.argv[1:]:
        out = summary(prefix)[0]
        print("==", prefix)
        for k, v in out.items():
            print("  %-55s %s" % (k, v))
