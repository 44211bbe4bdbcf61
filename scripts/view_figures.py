#!/usr/bin/env python3
import fnmatch
import os
import re
import sys

TOP = "rxm_top"
CORNERS = ("ss", "tt", "ff")
GROUPS = ("mac_*", "host_*", "cmd_*", "evt_*", "reg_*", "clk_core", "clk_reg", "rst_core_n", "rst_reg_n",
          "scan_in*", "scan_out*", "scan_en", "test_mode")
CLOCKS = ("clk_core", "clk_reg")
LOAD_FF = 10.0

# The resets have a recovery check alone, and the functional mode holds scan_en and
# test_mode at 0, so they have no arcs.
INPUT_CHECKS = {
    "mac_*": ("setup", "hold"),
    "host_*": ("setup", "hold"),
    "cmd_*": ("setup", "hold"),
    "evt_*": ("setup", "hold"),
    "reg_*": ("setup", "hold"),
    "rst_core_n": ("setup",),
    "rst_reg_n": ("setup",),
    "scan_in*": ("setup", "hold"),
    "scan_en": (),
    "test_mode": (),
}
OUTPUT_GROUPS = ("host_*", "cmd_*", "evt_*", "reg_*", "scan_out*")

STATEMENT = re.compile(r"""\s*(?:
    (?P<close>\})
  | (?P<head>\w+)\s*\((?P<args>(?:"[^"]*"|[^")])*)\)\s*(?:(?P<open>\{)|;?)
  | (?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n}]*)\s*;?
)""", re.X)


class Missing(Exception):
    pass


failures = []


def fail(error):
    failures.append(str(error))
    print(f"FAIL {error}")


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = {"type": None, "name": None, "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while text[position:].strip():
        match = STATEMENT.match(text, position)
        if match is None or (match["close"] and len(stack) == 1):
            line = text.count("\n", 0, position) + 1
            raise Missing(f"{os.path.basename(path)}: cannot parse line {line}")
        if match["close"]:
            stack.pop()
        elif match["open"]:
            group = {"type": match["head"], "name": match["args"].strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match["head"]:
            stack[-1]["attributes"][match["head"]] = match["args"]
        else:
            stack[-1]["attributes"][match["key"]] = match["value"].strip().strip('"')
        position = match.end()
    if len(stack) != 1:
        raise Missing(f"{os.path.basename(path)}: ends inside the {stack[-1]['type']} group {stack[-1]['name']}")
    return root


def subgroups(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def read_table(table, templates, where):
    try:
        rows = [[float(value) for value in row.split(",")]
                for row in re.findall(r'"([^"]*)"', table["attributes"].get("values", ""))]
        if not rows:
            raise Missing(f"{where}: {table['type']} has no values")
        if table["name"] == "scalar":
            return [], [], rows
        template = templates.get(table["name"])
        if template is None:
            raise Missing(f"{where}: {table['type']} uses the unknown template {table['name']}")
        variables = []
        indices = []
        for number in (1, 2, 3):
            variable = template["attributes"].get(f"variable_{number}")
            if variable is None:
                break
            index = table["attributes"].get(f"index_{number}", template["attributes"].get(f"index_{number}"))
            if index is None:
                raise Missing(f"{where}: {table['type']} has no index_{number}")
            variables.append(variable)
            indices.append([float(value) for value in index.strip().strip('"').split(",")])
    except ValueError as error:
        raise Missing(f"{where}: {table['type']} has a value that is not a number ({error})")

    if len(variables) == 1:
        shaped = len(rows) == 1 and len(rows[0]) == len(indices[0])
    elif len(variables) == 2:
        shaped = len(rows) == len(indices[0]) and all(len(row) == len(indices[1]) for row in rows)
    else:
        raise Missing(f"{where}: {table['type']} has {len(variables)} variables")
    if not shaped:
        raise Missing(f"{where}: {table['type']} values do not match its indices")
    return variables, indices, rows


def interpolate(index, row, point):
    if len(index) == 1:
        return row[0]
    upper = 1
    while upper < len(index) - 1 and index[upper] < point:
        upper += 1
    lower = upper - 1
    return row[lower] + (row[upper] - row[lower]) * (point - index[lower]) / (index[upper] - index[lower])


def span(values, decimals=3):
    low = min(values)
    high = max(values)
    if round(low, decimals) == round(high, decimals):
        return f"{low:.{decimals}f}"
    return f"{low:.{decimals}f} to {high:.{decimals}f}"


if len(sys.argv) != 2:
    print("usage: view_figures.py VIEWS_DIR")
    sys.exit(2)
views = sys.argv[1]
print(f"views {views}")

# files of the hand-off
lef_name = f"{TOP}.lef"
library_names = {corner: f"{TOP}_{corner}.lib" for corner in CORNERS}
present = set()
for name in [lef_name, *library_names.values(), f"{TOP}.v", "rxm_func.sdc", "rxm_shift.sdc"]:
    path = os.path.join(views, name)
    if not os.path.isfile(path):
        fail(f"{name}: missing")
    elif os.path.getsize(path) == 0:
        fail(f"{name}: empty")
    else:
        present.add(name)

# abstract
if lef_name in present:
    try:
        size = None
        pins = {}
        pin = None
        layer = None
        inside = False
        with open(os.path.join(views, lef_name)) as lef:
            for line in lef:
                words = line.split("#")[0].replace(";", " ").split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO":
                    inside = len(words) > 1 and words[1] == TOP
                elif not inside:
                    continue
                elif keyword == "END" and words[1:] == [TOP] and pin is None:
                    inside = False
                elif keyword == "SIZE":
                    size = (words[1], words[3])
                    width = float(words[1])
                    height = float(words[3])
                elif keyword == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                    pins[words[1]] = pin
                elif pin is None:
                    continue
                elif keyword == "END" and words[1:] == [pin["name"]]:
                    pin = None
                elif keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif keyword == "USE":
                    pin["use"] = words[1]
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    pin["shapes"].append((layer, *[float(value) for value in words[-4:]]))
        if size is None:
            raise Missing(f"{lef_name}: no SIZE of MACRO {TOP}")
    except (OSError, ValueError, IndexError) as error:
        fail(f"{lef_name}: cannot be read ({error})")
        size = None
    except Missing as error:
        fail(error)
        size = None

    if size is not None:
        print(f"die {size[0]} x {size[1]} um")
        signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        print(f"signal pins {len(signals)}")

        # interface pins by edge and layer
        grouped = set()
        tolerance = 0.0005
        for pattern in GROUPS:
            members = sorted(name for name in signals if fnmatch.fnmatchcase(name, pattern))
            grouped.update(members)
            if not members:
                fail(f"{lef_name}: no pin of {pattern}")
                continue
            sides = {}
            off_edge = []
            for name in members:
                place = None
                for layer, x0, y0, x1, y1 in signals[name]["shapes"]:
                    if abs(x0) < tolerance:
                        place = ("west", layer, (y0 + y1) / 2)
                    elif abs(x1 - width) < tolerance:
                        place = ("east", layer, (y0 + y1) / 2)
                    elif abs(y0) < tolerance:
                        place = ("south", layer, (x0 + x1) / 2)
                    elif abs(y1 - height) < tolerance:
                        place = ("north", layer, (x0 + x1) / 2)
                    if place:
                        break
                if place is None:
                    off_edge.append(name)
                    continue
                side = sides.setdefault(place[:2], {"centres": [], "directions": []})
                side["centres"].append(place[2])
                side["directions"].append(signals[name]["direction"])
            if off_edge:
                fail(f"{lef_name}: {len(off_edge)}/{len(members)} pins of {pattern} not on an edge ({', '.join(off_edge[:4])})")
            for (edge, layer), side in sorted(sides.items()):
                axis = "x" if edge in ("north", "south") else "y"
                counts = f"inputs {side['directions'].count('INPUT')} outputs {side['directions'].count('OUTPUT')}"
                others = len(side["directions"]) - side["directions"].count("INPUT") - side["directions"].count("OUTPUT")
                if others:
                    counts += f" other {others}"
                print(f"pins {pattern} {edge} {layer} {counts} {axis} {span(side['centres'])} um")
        outside = sorted(set(signals) - grouped)
        print(f"pins outside the groups {len(outside)}{' (' + ', '.join(outside[:4]) + ')' if outside else ''}")

        # supply straps
        for name in ("VDD", "VSS"):
            pin = pins.get(name)
            if pin is None or not pin["shapes"]:
                fail(f"{lef_name}: no {name} pin with shapes")
                continue
            for layer in sorted({shape[0] for shape in pin["shapes"]}):
                straps = sorted((x0, y0, x1, y1) for shape_layer, x0, y0, x1, y1 in pin["shapes"] if shape_layer == layer)
                if any(x1 - x0 >= y1 - y0 for x0, y0, x1, y1 in straps):
                    fail(f"{lef_name}: {name} has a shape on {layer} that is not a south-to-north strap")
                    continue
                centres = [(x0 + x1) / 2 for x0, y0, x1, y1 in straps]
                pitch = span([right - left for left, right in zip(centres, centres[1:])]) if len(centres) > 1 else "none"
                print(f"supply {name} {layer} straps {len(straps)} width {span([x1 - x0 for x0, y0, x1, y1 in straps])} um "
                      f"pitch {pitch} um x {centres[0]:.3f} to {centres[-1]:.3f} um "
                      f"y {min(strap[1] for strap in straps):.3f} to {max(strap[3] for strap in straps):.3f} um")

# timing models
for corner in CORNERS:
    name = library_names[corner]
    if name not in present:
        continue
    try:
        root = read_liberty(os.path.join(views, name))
        libraries = subgroups(root, "library")
        if len(libraries) != 1:
            raise Missing(f"{name}: {len(libraries)} library groups")
        library = libraries[0]
        attributes = library["attributes"]
        for key in ("time_unit", "capacitive_load_unit", "nom_voltage", "nom_temperature"):
            if key not in attributes:
                raise Missing(f"{name}: no {key}")
        time_match = re.fullmatch(r"\s*([0-9.]+)\s*(fs|ps|ns|us)\s*", attributes["time_unit"], re.I)
        load_match = re.fullmatch(r"\s*([0-9.]+)\s*,\s*(ff|pf|nf)\s*", attributes["capacitive_load_unit"], re.I)
        if not time_match or not load_match:
            raise Missing(f"{name}: units not understood ({attributes['time_unit']}, {attributes['capacitive_load_unit']})")
        time_scale = float(time_match[1]) * {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6}[time_match[2].lower()]
        load_scale = float(load_match[1]) * {"ff": 1.0, "pf": 1000.0, "nf": 1e6}[load_match[2].lower()]
        cells = [cell for cell in subgroups(library, "cell") if cell["name"] == TOP]
        if not cells:
            raise Missing(f"{name}: no cell {TOP}")
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{name}: cannot be read ({error})")
        continue
    except Missing as error:
        fail(error)
        continue

    print(f"library {corner} {library['name']} {attributes['nom_voltage']} V {attributes['nom_temperature']} C")
    print(f"units {corner} time {time_match[1]}{time_match[2]} capacitance {load_match[1]}{load_match[2]}")
    templates = {template["name"]: template for template in subgroups(library, "lu_table_template")}

    ports = {}
    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            ports[group["name"]] = (group, group["attributes"].get("direction"))
        elif group["type"] == "bus":
            for member in subgroups(group, "pin"):
                ports[member["name"]] = (member, member["attributes"].get("direction", group["attributes"].get("direction")))

    # clock insertion
    for clock in CLOCKS:
        for arc_type in ("min_clock_tree_path", "max_clock_tree_path"):
            try:
                if clock not in ports:
                    raise Missing(f"{name}: no pin {clock}")
                arcs = [arc for arc in subgroups(ports[clock][0], "timing") if arc["attributes"].get("timing_type") == arc_type]
                if not arcs:
                    raise Missing(f"{name}: {clock} has no {arc_type} arc")
                tables = subgroups(arcs[0], "cell_rise")
                if not tables:
                    raise Missing(f"{name}: {clock} {arc_type} has no cell_rise")
                variables, indices, rows = read_table(tables[0], templates, f"{name} {clock} {arc_type}")
                reading = ", ".join(f"{variable} {index[0] * time_scale if 'transition' in variable else index[0]:g}"
                                    f"{' ps' if 'transition' in variable else ''} (index_{number} first)"
                                    for number, (variable, index) in enumerate(zip(variables, indices), 1)) or "scalar"
                print(f"clock {corner} {clock} {arc_type} rise {rows[0][0] * time_scale:.1f} ps, {reading}")
            except Missing as error:
                fail(error)

    # input checks
    for pattern, checks in INPUT_CHECKS.items():
        members = sorted(port for port, (group, direction) in ports.items()
                         if direction == "input" and fnmatch.fnmatchcase(port, pattern))
        if not members:
            fail(f"{name}: no input of {pattern}")
            continue
        for check in ("setup", "hold"):
            try:
                worst = None
                covered = 0
                for port in members:
                    arcs = [arc for arc in subgroups(ports[port][0], "timing")
                            if arc["attributes"].get("timing_type") == f"{check}_rising"]
                    covered += bool(arcs)
                    for arc in arcs:
                        tables = subgroups(arc, "rise_constraint") + subgroups(arc, "fall_constraint")
                        if not tables:
                            raise Missing(f"{name}: {port} {check}_rising has no constraint table")
                        for table in tables:
                            rows = read_table(table, templates, f"{name} {port} {check}_rising")[2]
                            value = max(max(row) for row in rows)
                            entries = sum(len(row) for row in rows)
                            kind = f"{table['type']} {'scalar' if table['name'] == 'scalar' else f'largest of {entries}'}"
                            if worst is None or value > worst[0]:
                                worst = (value, port, arc["attributes"].get("related_pin", "no related pin"), kind)
                if worst is None and check in checks:
                    raise Missing(f"{name}: no {check}_rising arc on the inputs of {pattern}")
                if worst is None:
                    print(f"{check} {corner} {pattern} no arc, 0/{len(members)} inputs with the arc")
                    continue
                print(f"{check} {corner} {pattern} worst {worst[0] * time_scale:.1f} ps at {worst[1]} "
                      f"({worst[2]}, {worst[3]}), {covered}/{len(members)} inputs with the arc")
            except Missing as error:
                fail(error)

    # clock to output at the load of the budgets
    load = LOAD_FF / load_scale
    read_at = set()
    for pattern in OUTPUT_GROUPS:
        try:
            members = sorted(port for port, (group, direction) in ports.items()
                             if direction == "output" and fnmatch.fnmatchcase(port, pattern))
            if not members:
                raise Missing(f"{name}: no output of {pattern}")
            largest = None
            smallest = None
            covered = 0
            for port in members:
                arcs = [arc for arc in subgroups(ports[port][0], "timing")
                        if arc["attributes"].get("timing_type") == "rising_edge"]
                covered += bool(arcs)
                for arc in arcs:
                    tables = subgroups(arc, "cell_rise") + subgroups(arc, "cell_fall")
                    if not tables:
                        raise Missing(f"{name}: {port} rising_edge has no cell_rise or cell_fall")
                    for table in tables:
                        variables, indices, rows = read_table(table, templates, f"{name} {port} rising_edge")
                        if not variables:
                            value = rows[0][0]
                            read_at.add("scalar, no load index")
                        elif "total_output_net_capacitance" not in variables:
                            raise Missing(f"{name}: {port} {table['type']} has no output load index")
                        elif len(variables) == 1:
                            value = interpolate(indices[0], rows[0], load)
                            read_at.add(f"load on index_1 ({variables[0]}) interpolated, no transition index")
                        else:
                            load_axis = variables.index("total_output_net_capacitance")
                            slew_axis = 1 - load_axis
                            if "transition" not in variables[slew_axis]:
                                raise Missing(f"{name}: {port} {table['type']} indexed by {variables[slew_axis]}")
                            first = indices[slew_axis].index(min(indices[slew_axis]))
                            line = rows[first] if slew_axis == 0 else [row[first] for row in rows]
                            value = interpolate(indices[load_axis], line, load)
                            read_at.add(f"load on index_{load_axis + 1} ({variables[load_axis]}) interpolated, "
                                        f"{variables[slew_axis]} {indices[slew_axis][first] * time_scale:g} ps "
                                        f"(smallest of index_{slew_axis + 1})")
                        entry = (value, port, arc["attributes"].get("related_pin", "no related pin"), table["type"])
                        if largest is None or value > largest[0]:
                            largest = entry
                        if smallest is None or value < smallest[0]:
                            smallest = entry
            if largest is None:
                raise Missing(f"{name}: no rising_edge arc on the outputs of {pattern}")
            for label, entry in (("max", largest), ("min", smallest)):
                print(f"clock-to-output {corner} {pattern} {label} {entry[0] * time_scale:.1f} ps at {entry[1]} "
                      f"({entry[2]}, {entry[3]}), {covered}/{len(members)} outputs with the arc")
        except Missing as error:
            fail(error)
    for note in sorted(read_at):
        print(f"clock-to-output {corner} read at {LOAD_FF:g} fF, {note}")

if failures:
    sys.exit(1)
