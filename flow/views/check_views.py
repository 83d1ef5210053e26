import re
import subprocess
import sys
import tempfile
from pathlib import Path

views = Path(sys.argv[1])
reports = Path(sys.argv[2])
with_power = "--without-power" not in sys.argv[3:]
failures = 0


def check(condition, message):
    global failures
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures += 1
    return condition


def text_of(name):
    path = views / name
    return path.read_text(errors="replace") if path.is_file() else ""


# PRESENCE
modes = ["func", "shift"]
corners = ["slow", "fast"]
names = ["mrd.gds", "mrd.lef", "mrd.v", "mrd_power.v"]
names += [f"mrd_{corner}.spef" for corner in corners]
names += [f"mrd_{mode}.sdc" for mode in modes]
names += [f"mrd_{corner}.lib" for corner in corners]
for name in names:
    path = views / name
    check(path.is_file() and path.stat().st_size > 0, f"{name} is there and not empty")

# PORTS OF THE NETLIST
netlist = text_of("mrd.v")
ports = set()
for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", netlist, re.M):
    if msb:
        low, high = sorted((int(msb), int(lsb)))
        ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
    else:
        ports.add(name)
check(re.search(r"^module mrd\b", netlist, re.M) and len(ports) > 0, f"mrd.v holds module mrd with {len(ports)} port bits")
masters = set(re.findall(r"^\s*(\w+)\s+[^\s(]+\s*\(", netlist, re.M)) - {"module", "input", "output", "inout", "wire"}
physical = sorted(master for master in masters if re.match(r"(FILLER|TAPCELL|DECAP)", master))
check(not physical, "mrd.v has no filler, tap or decap cell" + (f" (found {', '.join(physical)})" if physical else ""))
power_netlist = text_of("mrd_power.v")
power_ports = set(re.findall(r"^\s*inout\s+(VDD|VSS)\s*;", power_netlist, re.M))
check(power_ports == {"VDD", "VSS"}, "mrd_power.v has the supply ports VDD and VSS")

# ABSTRACT
# The die is the L's bounding rectangle. The notch takes the specification's fractions of its width
# and height at the north-east, rounded to the site and row grid.
floorplan = Path("flow/floorplan.mk").read_text()
width_fraction = float(re.search(r"NOTCH_WIDTH_FRACTION\s*=\s*(\S+)", floorplan).group(1))
height_fraction = float(re.search(r"NOTCH_HEIGHT_FRACTION\s*=\s*(\S+)", floorplan).group(1))
site_width = 0.054
row_height = 0.27

lef = text_of("mrd.lef")
lef_pins = {}
obstructions = []
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M)
check(re.search(r"^MACRO mrd\s*$", lef, re.M) and re.search(r"^\s*CLASS BLOCK\s*;", lef, re.M) and size,
      "mrd.lef has MACRO mrd of CLASS BLOCK with a SIZE")
width, height = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0)

section = None
layer = None
for line in lef.splitlines():
    words = line.split()
    if not words:
        continue
    if words[0] == "PIN":
        section = words[1]
        lef_pins[section] = []
    elif words[0] == "OBS":
        section = "OBS"
    elif words[0] == "END" and len(words) > 1 and words[1] == section:
        section = None
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] in ("RECT", "POLYGON") and section:
        values = [float(value) for value in words[1:] if value != ";"]
        shape = (layer, words[0], values)
        if section == "OBS":
            obstructions.append(shape)
        else:
            lef_pins[section].append(shape)

notch_x = width * (1 - width_fraction)
notch_y = height * (1 - height_fraction)
overlap = [values for layer, kind, values in obstructions if layer == "OVERLAP" and kind == "POLYGON"]
outline = None
if check(len(overlap) == 1 and len(overlap[0]) == 12, "mrd.lef gives one OVERLAP polygon of six corners"):
    points = list(zip(overlap[0][0::2], overlap[0][1::2]))
    xs = sorted(set(x for x, y in points))
    ys = sorted(set(y for x, y in points))
    if len(xs) == 3 and len(ys) == 3:
        outline = (xs[1], ys[1])
    expected = {(0.0, 0.0), (width, 0.0), (width, ys[1]), (xs[1], ys[1]), (xs[1], height), (0.0, height)}
    check(outline is not None and set(points) == expected,
          f"the OVERLAP polygon is the die less its north-east corner: {overlap[0]}")
    if outline:
        check(abs(outline[0] - notch_x) <= site_width and abs(outline[1] - notch_y) <= row_height,
              f"the notch starts at ({outline[0]}, {outline[1]}), {width_fraction:.0%} of {width} wide and "
              f"{height_fraction:.0%} of {height} tall give ({notch_x:.3f}, {notch_y:.3f})")
outline_found = outline is not None
if not outline:
    outline = (notch_x, notch_y)


def in_notch(values):
    xs = values[0::2]
    ys = values[1::2]
    return max(xs) > outline[0] and max(ys) > outline[1] and min(xs) < width and min(ys) < height


blocked = sorted(set(layer for layer, kind, values in obstructions if layer != "OVERLAP" and in_notch(values)))
check(obstructions and not blocked, "no obstruction of mrd.lef lies in the notch" + (f" (on {', '.join(blocked)})" if blocked else ""))
pins_in_notch = sorted(name for name, shapes in lef_pins.items() if any(in_notch(values) for layer, kind, values in shapes))
check(not pins_in_notch, "no pin of mrd.lef lies in the notch" + (f" ({', '.join(pins_in_notch[:5])})" if pins_in_notch else ""))
signal_pins = set(lef_pins) - {"VDD", "VSS"}
check(ports and signal_pins == ports, f"mrd.lef has a pin for each of the netlist's {len(ports)} port bits, and VDD and VSS"
      + ("" if signal_pins == ports else f" (differ: {sorted(signal_pins ^ ports)[:5]})"))
check({"VDD", "VSS"} <= set(lef_pins), "mrd.lef has the supply pins VDD and VSS")


# LIBERTY
# A small reader of Liberty groups: (name, arguments, attributes, subgroups)
def read_liberty(text):
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', re.sub(r"/\*.*?\*/", "", text, flags=re.S))
    position = 0

    def group(name, arguments):
        nonlocal position
        attributes = {}
        groups = []
        while position < len(tokens) and tokens[position] != "}":
            key = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                attributes[key] = value
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                values = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    groups.append(group(key, values))
                    position += 1
                else:
                    attributes.setdefault(key, values)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"unexpected token {tokens[position]!r} after {key!r}")
        return (name, arguments, attributes, groups)

    top = group("", [])
    return top[3][0] if top[3] else None


def pins_of(cell):
    for name, arguments, attributes, groups in cell[3]:
        if name == "pin":
            yield arguments[0], attributes, groups
        elif name == "bus":
            for sub_name, sub_arguments, sub_attributes, sub_groups in groups:
                if sub_name == "pin":
                    yield sub_arguments[0], sub_attributes, sub_groups


def clock_to_output(cell):
    arcs = {}
    for pin, attributes, groups in pins_of(cell):
        for name, arguments, timing, tables in groups:
            if name == "timing" and timing.get("timing_type") in ("rising_edge", "falling_edge"):
                rise = [table for table in tables if table[0] == "cell_rise"]
                if rise:
                    arcs[(pin, timing.get("related_pin"))] = float(rise[0][2]["values"][0].split(",")[0])
    return arcs


# Outputs need a clock-to-output arc and inputs a setup arc, but for the clocks and the ports that
# the functional mode holds constant
constants = set(re.findall(r"set_case_analysis \d+ \[get_ports (\w+)\]", Path("constraints/mrd_func.sdc").read_text()))
arcs = {}
slow_voltage = None
for corner in corners:
    name = f"mrd_{corner}.lib"
    try:
        library = read_liberty(text_of(name))
    except (ValueError, IndexError) as error:
        library = None
        check(False, f"{name} can be read: {error}")
    cells = [group for group in library[3] if group[0] == "cell"] if library else []
    if not check(library and library[1] == [f"mrd_{corner}"] and len(cells) == 1 and cells[0][1] == ["mrd"],
                 f"{name} is library mrd_{corner} with the one cell mrd"):
        continue
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(f"read_liberty {views / name}\nputs \"cells [llength [get_lib_cells mrd_{corner}/mrd]]\"\n")
        script.flush()
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script.name], capture_output=True, text=True)
    check(result.returncode == 0 and "cells 1" in result.stdout, f"{name} is read by OpenSTA"
          + ("" if result.returncode == 0 else f" ({(result.stdout + result.stderr).strip().splitlines()[-1]})"))
    lib_pins = set(pin for pin, attributes, groups in pins_of(cells[0]))
    check(lib_pins == ports, f"{name} has a pin for each port bit"
          + ("" if lib_pins == ports else f" (differ: {sorted(lib_pins ^ ports)[:5]})"))
    voltage = float(library[2].get("nom_voltage", "0"))
    temperature = float(library[2].get("nom_temperature", "-300"))
    if corner == "slow":
        check(voltage == 0.63 and temperature == 100.0, f"{name} is at 0.63 V and 100 C (found {voltage} V, {temperature} C)")
        slow_voltage = voltage
    else:
        check(slow_voltage is not None and voltage > slow_voltage,
              f"{name} is at a higher supply than the slow corner (found {voltage} V)")
    missing = []
    for pin, attributes, groups in pins_of(cells[0]):
        types = set(group[2].get("timing_type") for group in groups if group[0] == "timing")
        if attributes.get("direction") == "output" and not types & {"rising_edge", "falling_edge"}:
            missing.append(pin)
        if attributes.get("direction") == "input" and attributes.get("clock") != "true" and pin not in constants \
                and not types & {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}:
            missing.append(pin)
    check(not missing, f"{name} has a clock-to-output arc at every output and a setup arc at every data input"
          + (f" (not at {len(missing)}, such as {missing[0]})" if missing else ""))
    arcs[corner] = clock_to_output(cells[0])

# With both corners in one session, the fast model got the slow clock-to-output
if len(arcs) == 2 and arcs["slow"]:
    same = sorted(arc for arc in arcs["slow"] if arc not in arcs["fast"] or arcs["fast"][arc] >= arcs["slow"][arc])
    example = sorted(arcs["slow"])[0]
    check(set(arcs["slow"]) == set(arcs["fast"]) and not same,
          f"each of the {len(arcs['slow'])} clock-to-output arcs is faster at the fast corner: {example[1]} to {example[0]}"
          f" {arcs['slow'][example]:.1f} ps slow, {arcs['fast'].get(example, float('nan')):.1f} ps fast"
          + (f" ({len(same)} not, such as {same[0]})" if same else ""))

# PARASITICS
record = reports / "parasitics.txt"
source = record.read_text().strip() if record.is_file() else "unknown"
check(source == "extract", f"the parasitics are extracted from the routed layout (here: {source})")
net_count = reports / "nets.txt"
nets = int(net_count.read_text().split()[0]) if net_count.is_file() else 0
for corner in corners:
    name = f"mrd_{corner}.spef"
    path = views / name
    design = ""
    count = 0
    if path.is_file():
        with path.open(errors="replace") as spef:
            for line in spef:
                if line.startswith("*D_NET"):
                    count += 1
                elif line.split()[:1] == ["*DESIGN"]:
                    design = line.split()[1].strip('"')
    check(design == "mrd" and nets > 0 and count >= 0.99 * nets,
          f"{name} is design mrd with {count} nets of the {nets} that connect two pins or more")

# CONSTRAINTS
# Each resolved SDC is read alone on the database and must time it as the mode's own files did
for mode in modes:
    name = f"mrd_{mode}.sdc"
    resolved = text_of(name)
    commands = [line.split()[0] for line in resolved.splitlines() if line.strip() and not line.startswith("#")]
    check(resolved and "source" not in commands and "at_mean_arrival" not in resolved,
          f"{name} stands alone: no source command and no procedure of the port budgets")
    original = Path(f"constraints/mrd_{mode}.sdc").read_text()
    for clock, period in re.findall(r"create_clock -name (\S+) -period (\S+)", original):
        check(re.search(rf"create_clock -name {clock} -period {float(period):.3f} ", resolved),
              f"{name} creates {clock} with the period {period} ps")
    figures = {}
    for step in ("write", "reread"):
        path = reports / f"sdc_{mode}_{step}.txt"
        figures[step] = path.read_text().splitlines() if path.is_file() else []
    summary = {step: "; ".join(line for line in lines if line.startswith(("slow setup_wns", "fast hold_wns")))
               for step, lines in figures.items()}
    check(figures["write"] and figures["write"] == figures["reread"],
          f"{name} read alone gives the figures of constraints/mrd_{mode}.sdc: {summary['write']}"
          + ("" if figures["write"] == figures["reread"] else f" (read alone: {summary['reread'] or 'none'})"))

# LAYOUT
# The flow's GDS keeps the DEF's die as a rectangle and the notch's placement blockage as markers.
# Anything else drawn in the notch would meet the data converter.
def same(first, second):
    return all(abs(a - b) < 0.001 for a, b in zip((first.left, first.bottom, first.right, first.top),
                                                  (second.left, second.bottom, second.right, second.top)))


try:
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(views / "mrd.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    check(outline_found, "the notch of mrd.gds is taken from the L of mrd.lef")
    if check(tops == ["mrd"], f"mrd.gds has the one top cell mrd (found {tops})") and outline_found:
        top = layout.top_cells()[0]
        die = db.DBox(0, 0, width, height)
        bounds = top.dbbox()
        check(bounds.left > -0.001 and bounds.bottom > -0.001 and bounds.right < width + 0.001 and bounds.top < height + 0.001,
              f"mrd.gds lies within the die ({bounds})")
        notch = db.DBox(outline[0], outline[1], width, height)
        search = notch.to_itype(layout.dbu)
        found = []
        for index in layout.layer_indexes():
            shapes = top.begin_shapes_rec_overlapping(index, search)
            while not shapes.at_end():
                shape = shapes.shape()
                box = shape.dbbox().transformed(shapes.dtrans())
                marker = shape.is_box() and shapes.cell_index() == top.cell_index() and (same(box, die) or same(box, notch))
                region = db.Region(shape.polygon.transformed(shapes.trans())) if shape.polygon else db.Region()
                if not marker and not (region & db.Region(search)).is_empty():
                    found.append(f"{layout.get_info(index)} in {shapes.cell().name}")
                shapes.next()
        check(not found, "nothing is drawn in the notch of mrd.gds" + (f" ({len(found)} shapes, such as {found[0]})" if found else ""))
except Exception as error:
    check(False, f"mrd.gds can be read: {error}")

# POWER REPORTS
# make power writes one report for each workload into the views folder. Each records the digest of
# the database that it analysed, which must be the one that the views were made from, and all
# three must come from one call.
record = reports / "database.txt"
words = record.read_text().split() if record.is_file() else []
database = words[0] if words and re.fullmatch(r"[0-9a-f]{64}", words[0]) else None
check(database, f"the digest of the views' database is recorded in {record}"
      + (f": {database[:16]}... of {words[1]}" if database and len(words) > 1 else ""))

workloads = {"four_reads": "four-read", "two_reads": "two-read", "idle": "idle"}
totals = {}
ratios = {}
if not with_power:
    print("the power reports are left out here and checked after make power, by make check-views")
for name, title in (workloads.items() if with_power else []):
    report = f"mrd_power_{name}.rpt"
    text = text_of(report)
    # The specification sets its power targets at the slow corner
    if not check(text.startswith(f"Power of mrd in the {title} run, at SS"),
                 f"{report} is there and gives the power of the {title} run at SS"):
        continue

    def field(label):
        found = re.search(rf"^{label} {{2,}}(\S.*?)\s*$", text, re.M)
        return found.group(1) if found else None

    def section(heading):
        found = re.search(rf"^{heading} +mW\n((?:.+\n)+)", text, re.M)
        rows = re.findall(r"^(.*\S) +(-?[0-9]+\.[0-9]+)$", found.group(1), re.M) if found else []
        return {label: float(value) for label, value in rows}

    digest = field("database sha256")
    check(database and digest == database, f"{report} was made from the views' database"
          + ("" if database and digest == database else f" (it records {field('database')}, sha256 {digest})"))
    parasitics = field("parasitics") or "none"
    check(parasitics.startswith("SPEF"), f"{report} reads the parasitics of a SPEF (here: {parasitics})")

    cells = section("STANDARD CELLS")
    units = section("STANDARD CELLS BY UNIT")
    srams = section("SRAMS")
    total = cells.get("total")
    unit_sum = sum(units.values())
    check(total is not None and units and abs(unit_sum - total) <= 0.0005 * (len(units) + 1),
          f"{report} gives the standard cells in total and by unit, {len(units)} units summing to {unit_sum:.3f} mW"
          f" of {total} mW")
    check("total" in srams and "SRAMs" not in units,
          f"{report} gives the SRAMs on their own, {srams.get('total')} mW")
    found = dict(re.findall(r"^(idle|two-read)/four-read cell power +([0-9.]+)%", text, re.M))
    verdict = re.search(r"^POWER (PASS|FAIL)", text, re.M)
    check(len(found) == 2 and verdict, f"{report} gives the idle and two-read ratios and the verdict of make power"
          + (f" ({verdict.group(1)})" if verdict else ""))
    if total is not None:
        totals[name] = total
    ratios[name] = {label: float(value) for label, value in found.items()}

# The ratios in each report must follow from the three totals
if len(totals) == 3 and totals["four_reads"] > 0:
    expected = {"idle": 100 * totals["idle"] / totals["four_reads"],
                "two-read": 100 * totals["two_reads"] / totals["four_reads"]}
    wrong = sorted(name for name, given in ratios.items()
                   if set(given) != set(expected) or any(abs(given[label] - expected[label]) > 0.06 for label in expected))
    check(not wrong, f"the three power reports agree: idle {expected['idle']:.1f}% and two reads "
          f"{expected['two-read']:.1f}% of four reads" + (f" (not in {', '.join(wrong)})" if wrong else ""))

print(f"views: {failures} failures" if failures else "views: all checks passed")
sys.exit(1 if failures else 0)
