#!/usr/bin/env python3
"""Floorplan, pin, SLVT and IR targets of the engine and the top (Rajkot-LZMS
specification, Floorplan and Budgets), from their DEFs and sign-off reports."""

import argparse
import configparser
import hashlib
import json
import os
import math
import re
import sys
import tomllib

ENGINE_ASPECT = 1.4            # height over width
TOP_ASPECT = 0.5
ASPECT_TOLERANCE = 0.01        # relative, for the placement grid
CHANNEL_MAX_UM = 10.0
ENGINE_PIN_SPAN_UM = 120.0
SLVT_MAX_PERCENT = 35.0
IR_TOTAL_PCT = 2.0
ENGINES = ["u_engine0", "u_engine1", "u_engine2", "u_engine3"]
# The routed engine is held to its planned utilization within this many points.
ROUTED_BAND = 0.5

SOUTH_PORTS = re.compile(r"^(raw_|seq_)")
NORTH_PORTS = re.compile(r"^(apb_|scan_|clk$|rst_n$)")


class InputError(Exception):
    pass


def read_text(path, what):
    try:
        return open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {what} {path}: {error}")


def read_lefs(paths):
    """Sizes and classes of the masters, and the row height of each site (um)."""
    masters, sites = {}, {}
    for path in paths:
        text = read_text(path, "LEF")
        for match in re.finditer(r"^SITE (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS ([\w ]+?)\s*;", match.group(2))
            if not size:
                raise InputError(f"{path}: macro {match.group(1)} has no SIZE")
            masters[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))),
                                       "class": kind.group(1) if kind else ""}
    return masters, sites


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\s*\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise InputError(f"{path}: no {name} section")
    return match.group(1)


def rotate(rect, orient):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turns = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
             "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
             "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
             "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
    points = [turns[orient](x, y) for x, y in corners]
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path, sites):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    design = {"path": path, "die": tuple(int(v) / scale for v in die.groups())}

    # core: the rows' bounding box
    box = [math.inf, math.inf, -math.inf, -math.inf]
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = row.groups()
        if site not in sites:
            raise InputError(f"{path}: site {site} is in no LEF")
        width, height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        x1 = x + (int(count_x) - 1) * int(step_x) / scale + width
        y1 = y + (int(count_y) - 1) * int(step_y) / scale + height
        box = [min(box[0], x), min(box[1], y), max(box[2], x1), max(box[3], y1)]
    if box[0] == math.inf:
        raise InputError(f"{path}: no ROW")
    design["core"] = tuple(box)

    components = []
    for statement in section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: unparsed component: {' '.join(words)[:80]}")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components.append({"name": words[1].replace("\\", ""), "master": words[2],
                           "place": (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3))
                           if place else None})
    design["components"] = components

    pins = []
    for statement in section(text, "PINS", path).split(";"):
        words = statement.split()
        if not words:
            continue
        use = re.search(r"\+ USE (\w+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        layer = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        name = words[1].replace("\\", "")
        if not place or not layer:
            pins.append({"name": name, "box": None})
            continue
        x0, y0, x1, y1 = rotate(tuple(int(v) for v in layer.groups()), place.group(3))
        x, y = int(place.group(1)), int(place.group(2))
        pins.append({"name": name, "box": ((x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale)})
    design["pins"] = pins
    return design


class Results:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failed += 1


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def utilization(design, masters):
    used = 0.0
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            raise InputError(f"{design['path']}: master {component['master']} is in no LEF")
        if master["class"] == "CORE SPACER":
            continue
        used += master["size"][0] * master["size"][1]
    return 100.0 * used / area(design["core"]), used


def check_utilization(results, engine, masters, settings, stage):
    share, used = utilization(engine, masters)
    target = float(settings["CORE_UTILIZATION"])
    if stage == "placed":
        low, high = float(settings["CORE_UTILIZATION_MIN"]), float(settings["CORE_UTILIZATION_MAX"])
        rule = f"placed band {low:g} to {high:g}% for {target:g}% routed"
    else:
        low, high = target - ROUTED_BAND, target + ROUTED_BAND
        rule = f"routed, {target:g}% within {ROUTED_BAND:g} points"
    results.item("utilization:engine", low <= share <= high,
                 f"{share:.2f}% of the core ({used:.0f} of {area(engine['core']):.0f} um2, cells, taps and macros), {rule}")


def check_aspect(results, name, design, wanted, text):
    x0, y0, x1, y1 = design["die"]
    ratio = (y1 - y0) / (x1 - x0)
    ok = abs(ratio / wanted - 1.0) <= ASPECT_TOLERANCE
    results.item(f"aspect:{name}", ok,
                 f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, height to width {ratio:.4f}, planned {wanted:g} ({text})")


def check_channels(results, top, masters):
    placed = {c["name"]: c for c in top["components"] if c["name"] in ENGINES}
    missing = [name for name in ENGINES if name not in placed or placed[name]["place"] is None]
    if missing:
        results.item("channels", False, f"engines not placed: {', '.join(missing)}")
        return
    boxes = []
    for name in ENGINES:
        component = placed[name]
        width, height = masters[component["master"]]["size"]
        x, y, orient = component["place"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x, name, x + width))
    boxes.sort()
    core_west = top["core"][0]
    gaps = [(f"west of {boxes[0][1]}", boxes[0][0] - core_west)]
    for (_, west_name, west_end), (east_start, east_name, _) in zip(boxes, boxes[1:]):
        gaps.append((f"{west_name} to {east_name}", east_start - west_end))
    wide = [f"{label} {gap:.3f} um" for label, gap in gaps if gap > CHANNEL_MAX_UM + 1e-6 or gap < 0]
    text = ", ".join(f"{label} {gap:.3f}" for label, gap in gaps)
    results.item("channels", not wide,
                 f"{text} um (at most {CHANNEL_MAX_UM:g}, west one from the core edge)"
                 + (f"; over: {', '.join(wide)}" if wide else ""))


def edge_of(box, die):
    """The die edges that a pin's shape touches."""
    x0, y0, x1, y1 = die
    edges = []
    if abs(box[0] - x0) < 1e-3:
        edges.append("west")
    if abs(box[2] - x1) < 1e-3:
        edges.append("east")
    if abs(box[1] - y0) < 1e-3:
        edges.append("south")
    if abs(box[3] - y1) < 1e-3:
        edges.append("north")
    return edges


def check_engine_pins(results, engine):
    die = engine["die"]
    off = []
    for pin in engine["pins"]:
        if pin["box"] is None:
            off.append(f"{pin['name']} (not placed)")
            continue
        edges = edge_of(pin["box"], die)
        if edges != ["west"] or pin["box"][3] > die[1] + ENGINE_PIN_SPAN_UM + 1e-6:
            off.append(f"{pin['name']} at ({pin['box'][0]:.2f}, {pin['box'][1]:.2f}) {'/'.join(edges) or 'inside'}")
    results.item("pins:engine", not off and bool(engine["pins"]),
                 f"{len(engine['pins']) - len(off)} of {len(engine['pins'])} signal pins on the west edge "
                 f"within {ENGINE_PIN_SPAN_UM:g} um of its south end" + (f"; off: {', '.join(off[:5])}" if off else ""))


def check_top_pins(results, top):
    die = top["die"]
    off = []
    counts = {"south": 0, "north": 0}
    for pin in top["pins"]:
        if SOUTH_PORTS.match(pin["name"]):
            wanted = "south"
        elif NORTH_PORTS.match(pin["name"]):
            wanted = "north"
        else:
            off.append(f"{pin['name']} (no edge is planned for it)")
            continue
        if pin["box"] is None:
            off.append(f"{pin['name']} (not placed)")
            continue
        edges = edge_of(pin["box"], die)
        if edges != [wanted]:
            off.append(f"{pin['name']} on {'/'.join(edges) or 'no edge'}, planned {wanted}")
        else:
            counts[wanted] += 1
    results.item("pins:top", not off and bool(top["pins"]),
                 f"{counts['south']} stream pins south, {counts['north']} APB, clock, reset and scan pins north"
                 + (f"; off: {', '.join(off[:5])}" if off else ""))


def check_slvt(results, name, design, masters):
    cells = slvt = 0
    for component in design["components"]:
        master = masters[component["master"]]
        if master["class"] in ("CORE SPACER", "CORE WELLTAP") or not master["class"].startswith("CORE"):
            continue
        cells += 1
        if component["master"].endswith("_ASAP7_75t_SL"):
            slvt += 1
    share = 100.0 * slvt / cells if cells else math.nan
    results.item(f"slvt:{name}", cells > 0 and share <= SLVT_MAX_PERCENT,
                 f"{slvt} of {cells} cells are SLVT ({share:.1f}%, at most {SLVT_MAX_PERCENT:g}%; taps, fill and decaps not counted)")


def ir_drops(path):
    """The drop of each rail, in % of the supply, from a sign-off report's ir
    check, and the DEFs that the report was made from, with their hashes."""
    try:
        report = json.load(open(path))
    except OSError:
        raise InputError(f"no sign-off report {path}")
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise InputError(f"{path}: the ir check was not run")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        value = re.match(r"^\s*([-\d.eE+]+) %", item.get("text", ""))
        if not value:
            raise InputError(f"{path}: {item['name']} has no measured drop ({item.get('text', '')[:80]})")
        drops[item["name"][5:]] = float(value.group(1))
    if not drops:
        raise InputError(f"{path}: the ir check has no drop of any rail ({check.get('status')})")
    layouts = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    return drops, layouts


def same_layout(layouts, def_path):
    """Whether a report's inputs hold this DEF with its present content."""
    wanted = os.path.normpath(def_path)
    for name, digest in layouts.items():
        if os.path.normpath(name) == wanted:
            with open(def_path, "rb") as handle:
                return hashlib.file_digest(handle, "sha256").hexdigest() == digest
    return False


def check_ir(results, reports, defs, stage, engine_limits, top_limits):
    try:
        shares = [tomllib.load(open(path, "rb"))["limits"]["ir_drop_pct"] for path in (engine_limits, top_limits)]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        results.item("ir:budget", False, f"the levels' shares cannot be read: {error}")
        shares = None
    if shares:
        results.item("ir:budget", sum(shares) <= IR_TOTAL_PCT + 1e-9,
                     f"engine {shares[0]:g}% and top {shares[1]:g}% add to {sum(shares):g}% (at most {IR_TOTAL_PCT:g}%)")
    drops, problems = [], []
    for path in reports:
        try:
            drops.append(ir_drops(path))
        except InputError as error:
            problems.append(str(error))
    if problems:
        results.item("ir:rails", False, "; ".join(problems))
        return

    # At placement the reports can only be of an earlier routed layout, so the
    # layout is named; on the routed levels it must be the one checked here.
    for level, (_, layouts), def_path in zip(("engine", "top"), drops, defs):
        made_from = ", ".join(layouts) or "no DEF"
        if stage == "routed":
            results.item(f"ir:layout:{level}", same_layout(layouts, def_path),
                         f"the sign-off report was made from {made_from}, checked here {def_path}")
        else:
            print(f"note ir:layout:{level}: the sign-off report was made from {made_from}")

    (engine, _), (top, _) = drops
    for rail in sorted(set(engine) | set(top)):
        if rail not in engine or rail not in top:
            results.item(f"ir:{rail}", False, f"measured at {'the top' if rail in top else 'the engine'} only")
            continue
        total = engine[rail] + top[rail]
        results.item(f"ir:{rail}", total <= IR_TOTAL_PCT,
                     f"engine {engine[rail]:.3f}% + top {top[rail]:.3f}% = {total:.3f}% (at most {IR_TOTAL_PCT:g}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=["placed", "routed"], required=True)
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and engine LEF")
    parser.add_argument("--engine-settings", required=True, help="the engine's layout settings")
    parser.add_argument("--engine-report", required=True, help="the engine's sign-off report.json")
    parser.add_argument("--top-report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--engine-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    args = parser.parse_args()

    try:
        masters, sites = read_lefs(args.lef)
        settings = configparser.ConfigParser(interpolation=None)
        settings.optionxform = str
        if not settings.read(args.engine_settings):
            raise InputError(f"cannot read settings {args.engine_settings}")
        settings = {key: value for part in settings.sections() for key, value in settings[part].items()}
        engine = read_def(args.engine_def, sites)
        top = read_def(args.top_def, sites)
        for design in (engine, top):
            unknown = {c["master"] for c in design["components"]} - masters.keys()
            if unknown:
                raise InputError(f"{design['path']}: masters in no LEF: {', '.join(sorted(unknown)[:5])}")
    except InputError as error:
        print(f"check_targets: ERROR {error}")
        return 2

    print(f"engine {args.engine_def}")
    print(f"top {args.top_def}")
    results = Results()
    check_utilization(results, engine, masters, settings, args.stage)
    check_aspect(results, "engine", engine, ENGINE_ASPECT, "width to height 1:1.4")
    check_aspect(results, "top", top, TOP_ASPECT, "width to height 2:1")
    check_channels(results, top, masters)
    check_engine_pins(results, engine)
    check_top_pins(results, top)
    check_slvt(results, "engine", engine, masters)
    check_slvt(results, "top", top, masters)
    check_ir(results, (args.engine_report, args.top_report), (args.engine_def, args.top_def), args.stage,
             args.engine_limits, args.top_limits)

    verdict = "FAIL" if results.failed else "PASS"
    print(f"check_targets: {verdict} ({results.failed} failed)")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
