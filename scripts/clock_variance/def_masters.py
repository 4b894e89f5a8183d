#!/usr/bin/env python3
"""Instance -> master from a DEF's COMPONENTS section. Usage: def_masters.py DEF OUT.tsv"""
import sys, re
out = open(sys.argv[2], "w")
inside = False
for line in open(sys.argv[1]):
    if line.startswith("COMPONENTS"):
        inside = True; continue
    if line.startswith("END COMPONENTS"):
        break
    if inside:
        m = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
        if m:
            out.write("%s\t%s\n" % (m.group(1).replace("\\", ""), m.group(2)))
