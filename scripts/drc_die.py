"""The flow's KLayout rule deck for ASAP7 on a whole GDS, and its markers counted by rule.

Sign-off's DRC runs the same deck on sampled windows of the die. This runs it on every shape, so
that a rule broken outside the windows is seen, and sorts the rules into those that a stock block
of the flow breaks as well (the baseline: the deck's report on a stock design's GDS) and the rest.
It is a record of where markers lie, not a sign-off: only signoff judges DRC.

    python3 scripts/drc_die.py GDS OUT [--baseline STOCK.lyrdb] [--top TOP]

Writes OUT/drc.lyrdb (the deck's report) and OUT/drc_die.txt (markers by rule, with the bounding box
of each rule's markers), and prints one line 'DRC DIE DONE' or 'DRC DIE FAIL' with the reason. It
fails when the deck cannot run or its report cannot be read; it does not fail on markers.
"""
import argparse
import os
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

DECK = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/drc/asap7.lydrc")


def fail(message):
    print(f"DRC DIE FAIL: {message}")
    sys.exit(1)


def read_report(path):
    """Markers of a KLayout report database: {rule: [count, top-cell box or None, {cell: count}]}.
    The deck runs hierarchically, so a marker inside a cell (a via or a library cell) is reported
    once, in that cell's coordinates, for all its placements."""
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    top = root.findtext("top-cell")
    if categories is None or items is None or not top:
        fail(f"{path} has no categories, items or top cell")
    rules = {}
    for category in categories.iter("category"):
        name = category.findtext("name")
        if name is None:
            fail(f"{path}: a category without a name")
        rules[rule_name(name, category.findtext("description"))] = [0, None, {}]
    descriptions = {category.findtext("name").strip("'"): category.findtext("description")
                    for category in categories.iter("category")}
    for item in items.findall("item"):
        raw = (item.findtext("category") or "").strip("'")
        if raw not in descriptions:
            fail(f"{path}: an item of unknown category '{raw}'")
        entry = rules[rule_name(raw, descriptions[raw])]
        entry[0] += 1
        cell = (item.findtext("cell") or "").split(":")[0]
        if cell != top:
            entry[2][cell] = entry[2].get(cell, 0) + 1
            continue
        for value in item.iter("value"):
            box = marker_box(value.text or "")
            if box is None:
                continue
            if entry[1] is None:
                entry[1] = list(box)
            else:
                entry[1] = [min(entry[1][0], box[0]), min(entry[1][1], box[1]),
                            max(entry[1][2], box[2]), max(entry[1][3], box[3])]
    return rules


def rule_name(name, description):
    name = name.strip("'").strip()
    if name:
        return name
    # One category of the deck has a blank name; its description starts with the rule
    return (description or "").split(":")[0].strip() + " (blank name)"


def marker_box(text):
    """Bounding box of a marker value such as 'edge-pair: (1,2;3,4)|(5,6;7,8)' or 'polygon: (...)'"""
    numbers = []
    for part in text.replace("(", " ").replace(")", " ").replace("|", " ").replace("/", " ").split():
        for pair in part.split(";"):
            if "," not in pair:
                continue
            x, y = pair.split(",")[:2]
            try:
                numbers.append((float(x), float(y)))
            except ValueError:
                continue
    if not numbers:
        return None
    xs = [x for x, y in numbers]
    ys = [y for x, y in numbers]
    return (min(xs), min(ys), max(xs), max(ys))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--baseline", help="the deck's report on a stock design's GDS")
    parser.add_argument("--reuse", action="store_true", help="read OUT/drc.lyrdb of an earlier call")
    args = parser.parse_args()
    if not os.path.isfile(DECK):
        fail(f"no deck {DECK}")
    os.makedirs(args.out, exist_ok=True)
    report = os.path.join(args.out, "drc.lyrdb")
    started = time.time()
    if not args.reuse:
        if not os.path.isfile(args.gds):
            fail(f"no GDS {args.gds}")
        if os.path.exists(report):
            os.remove(report)
        log = os.path.join(args.out, "drc.log")
        with open(log, "w") as output:
            code = subprocess.call(["klayout", "-b", "-r", DECK, "-rd", f"in_gds={os.path.abspath(args.gds)}",
                                    "-rd", f"report_file={os.path.abspath(report)}"],
                                   stdout=output, stderr=subprocess.STDOUT)
        if code != 0:
            fail(f"klayout exited with {code}, see {log}")
    if not os.path.isfile(report):
        fail(f"the deck wrote no report {report}")
    seconds = time.time() - started
    rules = read_report(report)
    stock = None
    if args.baseline:
        stock = {name for name, (count, box, cells) in read_report(args.baseline).items() if count}
    lines = [f"deck {DECK}", f"GDS {os.path.abspath(args.gds)}", f"{len(rules)} rules, {seconds:.0f} s",
             "baseline " + (os.path.abspath(args.baseline) if args.baseline else "none"), "",
             f"{'rule':32} {'markers':>9}  {'stock':5}  where (um)"]
    broken = 0
    own = 0
    total = 0
    for name in sorted(rules):
        count, box, cells = rules[name]
        if not count:
            continue
        broken += 1
        total += count
        is_stock = stock is not None and name in stock
        if stock is not None and not is_stock:
            own += 1
        where = [] if box is None else ["top: x %.2f to %.2f, y %.2f to %.2f" % (box[0], box[2], box[1], box[3])]
        ranked = sorted(cells.items(), key=lambda pair: -pair[1])
        where += [f"{cell} ({number})" for cell, number in ranked[:3]]
        if len(ranked) > 3:
            where.append(f"and {len(ranked) - 3} more cells")
        where = "; ".join(where)
        lines.append(f"{name:32} {count:9d}  {('yes' if is_stock else 'no') if stock is not None else '-':5}  {where}")
    summary = f"{total} markers of {broken} rules (a marker inside a cell counted once for all its placements)"
    if stock is not None:
        summary += f", {own} of them rules that the stock design does not break"
    lines += ["", summary]
    with open(os.path.join(args.out, "drc_die.txt"), "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"DRC DIE DONE: {summary} ({os.path.join(args.out, 'drc_die.txt')})")


main()
