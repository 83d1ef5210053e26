#!/usr/bin/env python3
"""Two-read against four-read power by group of cells, from the instances.txt files that make power
writes for each run (scripts/power/power.tcl). Groups: SRAMs, clock gates by unit, clock-tree buffers
by the name the tree steps give them, hold buffers, and each unit's registers and logic apart.

    breakdown.py TWO_READS/instances.txt WORKLOAD/instances.txt [CONE]

CONE, optional, is a file of 'instance label...' lines (scripts/power/cone.tcl) that splits the logic
of one unit by the registers it feeds, such as the lanes of the branch metrics.
"""
import collections
import re
import sys

CLOCK_PREFIXES = ("clkbuf", "clkload", "delaybuf", "sram_clock", "leaf_split", "port_delay", "port_leaf",
                  "eco_port_leaf")


def load(path):
    cells = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"BREAKDOWN FAIL: {path} line {number} is not 'name cell internal switching leakage total'")
            try:
                cells[fields[0]] = (fields[1], *map(float, fields[2:]))
            except ValueError:
                sys.exit(f"BREAKDOWN FAIL: {path} line {number} has a figure that is not a number")
    if not cells:
        sys.exit(f"BREAKDOWN FAIL: {path} lists no cell")
    return cells


def group(name, master):
    unit = re.match(r"(u_[a-z_]+)", name)
    unit = unit.group(1) if unit else "top"
    leaf = name.split("/")[-1].split(".")[-1]
    if master.startswith("fakeram"):
        return "SRAMs"
    if master.startswith("ICG"):
        return f"clock gates, {unit}"
    if master.startswith("BUF") and any(re.match(prefix, part) for prefix in CLOCK_PREFIXES
                                        for part in (name, leaf)):
        kind = next(prefix for prefix in CLOCK_PREFIXES if name.startswith(prefix) or leaf.startswith(prefix))
        return f"clock buffers, {kind}"
    if re.match(r"hold", leaf) or name.startswith("hold"):
        return "hold buffers"
    if master.startswith(("DFF", "SDF", "DHL", "DLL")):
        return f"{unit} registers"
    return f"{unit} logic"


def table(rows, two, four):
    print(f"{'group':34s} {'cells':>6s} {'2R int':>8s} {'2R sw':>8s} {'2R mW':>8s} {'4R int':>8s} {'4R sw':>8s} "
          f"{'4R mW':>8s} {'2R/4R':>6s}")
    for key in sorted(rows, key=lambda key: -four[key][3]):
        a, b = two[key], four[key]
        ratio = f"{a[3] / b[3]:6.2f}" if b[3] > 0 else "     -"
        print(f"{key:34s} {rows[key]:6d} {a[0]*1e3:8.3f} {a[1]*1e3:8.3f} {a[3]*1e3:8.3f} {b[0]*1e3:8.3f} "
              f"{b[1]*1e3:8.3f} {b[3]*1e3:8.3f} {ratio}")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    two, four = load(sys.argv[1]), load(sys.argv[2])
    if two.keys() != four.keys():
        sys.exit("BREAKDOWN FAIL: the two runs list different cells")
    count = collections.Counter()
    sums = {0: collections.defaultdict(lambda: [0.0] * 4), 1: collections.defaultdict(lambda: [0.0] * 4)}
    for name, (master, *figures) in two.items():
        key = group(name, master)
        count[key] += 1
        for index, run in enumerate((two, four)):
            for slot, value in enumerate(run[name][1:]):
                sums[index][key][slot] += value
    table(count, sums[0], sums[1])
    cells = [key for key in count if key != "SRAMs"]
    total_two = sum(sums[0][key][3] for key in cells)
    total_four = sum(sums[1][key][3] for key in cells)
    print(f"standard cells: two reads {total_two*1e3:.3f} mW, four reads {total_four*1e3:.3f} mW, "
          f"ratio {100 * total_two / total_four:.1f}%")
    if len(sys.argv) == 4:
        print()
        count = collections.Counter()
        cone = {0: collections.defaultdict(lambda: [0.0] * 4), 1: collections.defaultdict(lambda: [0.0] * 4)}
        with open(sys.argv[3]) as stream:
            for line in stream:
                fields = line.split()
                name = fields[0].replace("/", ".")
                if name not in two:
                    sys.exit(f"BREAKDOWN FAIL: {fields[0]} of the cone file is not in the runs")
                key = "logic feeding " + " ".join(fields[1:])
                count[key] += 1
                for index, run in enumerate((two, four)):
                    for slot, value in enumerate(run[name][1:]):
                        cone[index][key][slot] += value
        table(count, cone[0], cone[1])


main()
