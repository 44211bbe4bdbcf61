#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4:
    print("usage: clock_arcs_cut.py PIN LIBERTY_IN LIBERTY_OUT")
    sys.exit(2)
pin, source, target = sys.argv[1:]

kept = []
arc = []
pin_depth = None
arc_depth = None
depth = 0
cut = 0
with open(source) as liberty:
    for line in liberty:
        if pin_depth is None and re.match(rf'\s*pin\s*\(\s*"?{re.escape(pin)}"?\s*\)', line):
            pin_depth = depth
        if pin_depth is not None and arc_depth is None and re.match(r"\s*timing\s*\(\s*\)", line):
            arc_depth = depth
        depth += line.count("{") - line.count("}")

        if arc_depth is None:
            kept.append(line)
        else:
            arc.append(line)
            if depth == arc_depth:
                if re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", "".join(arc)):
                    cut += 1
                else:
                    kept.extend(arc)
                arc = []
                arc_depth = None
        if pin_depth is not None and depth == pin_depth:
            pin_depth = None

if not cut:
    print(f"{source}: no clock tree arc on {pin}")
    sys.exit(1)
with open(target, "w") as liberty:
    liberty.writelines(kept)
print(f"{target}: {cut} clock tree arcs of {pin} cut")
