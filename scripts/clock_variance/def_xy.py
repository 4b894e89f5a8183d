#!/usr/bin/env python3
"""Instance -> (master, x, y) from a DEF's COMPONENTS. Usage: def_xy.py DEF OUT.tsv"""
import sys, re
out = open(sys.argv[2], "w")
inside = False
cur = None
for line in open(sys.argv[1]):
    if line.startswith("COMPONENTS"):
        inside = True; continue
    if line.startswith("END COMPONENTS"):
        break
    if not inside:
        continue
    m = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
    if m:
        cur = (m.group(1).replace("\\", ""), m.group(2))
    p = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
    if p and cur:
        out.write("%s\t%s\t%s\t%s\n" % (cur[0], cur[1], p.group(2), p.group(3)))
        cur = None
