#!/usr/bin/env python3
"""Holds a placed block's DEF and the flow's settings to the floorplan and scan plan.

Checks: utilization band, aspect, macro keep-outs, pin edge and span, window and
hash macro orientations, scan chains, routing layer limit. Every check prints
PASS or FAIL; the exit code is 1 if any fails and 2 if an input can't be read.

Utilization is judged at placement in the band of the settings
(CORE_UTILIZATION_MIN to CORE_UTILIZATION_MAX). The plan's 46% counts cells,
taps and macros over the core of the routed design, and check_targets.py holds
the routed engine to it within 0.5 points. The band here is wider, since the
clock tree, the hold buffers on the SRAM inputs and routing repair are still
to come after placement and add cells that depend on timing.
"""

import argparse
import configparser
import re
import sys
import tomllib


class InputError(Exception):
    pass


def read_settings(path):
    parser = configparser.ConfigParser(interpolation=None, inline_comment_prefixes=None)
    parser.optionxform = str
    if not parser.read(path):
        raise InputError(f"cannot read settings {path}")
    settings = {}
    for section in parser.sections():
        settings.update(parser[section])
    return settings


def read_lefs(paths):
    """Macro sizes, classes and pin rectangles (um), and the routing layer order."""
    masters = {}
    layers = []
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", match.group(2)):
                layers.append(match.group(1))
        for match in re.finditer(r"^SITE (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)(?: (\w+))?", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)\s*\n(.*?)END \1", body, re.S):
                rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))
                if rect:
                    pins[pin.group(1)] = tuple(float(v) for v in rect.groups())
            masters[name] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "class": " ".join(g for g in kind.groups() if g) if kind else "",
                "pins": pins,
            }
    masters["@sites"] = sites
    return masters, layers


def statements(section):
    for statement in section.split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise InputError(f"{path}: no {name} section")
        return match.group(1)

    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site = match.group(1)
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups()[1:])
        rows.append((x / units, y / units, (x + count_x * step_x) / units, site))

    components = {}
    for words in statements(section("COMPONENTS")):
        name, master = words[1], words[2]
        entry = {"master": master, "status": None, "place": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                entry["status"] = word
                entry["place"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                entry["orient"] = words[index + 5]
            if word == "HALO":
                entry["halo"] = [int(v) / units for v in words[index + 1:index + 5]]
        components[name] = entry

    pins = {}
    for words in statements(section("PINS")):
        name = words[1]
        entry = {"net": None, "special": "SPECIAL" in words, "layer": None, "rect": None,
                 "place": None, "orient": None}
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[index + 1]
            if word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[index + 1]
                entry["rect"] = [int(words[index + k]) / units for k in (3, 4, 7, 8)]
            if word in ("PLACED", "FIXED"):
                entry["place"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                entry["orient"] = words[index + 5]
        pins[name] = entry

    nets = {}
    routed_layers = set()
    for words in statements(section("NETS")):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                routed_layers.add(words[position + 1])
        nets[name] = connections

    supply_layers = set()
    for words in statements(section("SPECIALNETS")):
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 1 < len(words):
                supply_layers.add(words[position + 1])

    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "routed_layers": routed_layers, "supply_layers": supply_layers}


def orient_point(x, y, width, height, orient):
    """A point of a master's frame in its placed outline (DEF orientations)."""
    table = {
        "N": (x, y), "S": (width - x, height - y),
        "FN": (width - x, y), "FS": (x, height - y),
        "E": (y, width - x), "W": (height - y, x),
        "FE": (y, x), "FW": (height - y, width - x),
    }
    return table[orient]


def outline(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    return (x, y, x + width, y + height)


def pin_centre(component, masters, pin):
    master = masters[component["master"]]
    x0, y0, x1, y1 = master["pins"][pin]
    width, height = master["size"]
    x, y = orient_point((x0 + x1) / 2, (y0 + y1) / 2, width, height, component["orient"])
    return component["place"][0] + x, component["place"][1] + y


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def check_utilization(design, masters, settings, report):
    rows = design["rows"]
    if not rows:
        raise InputError("the DEF has no rows")
    sites = masters["@sites"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] + sites[r[3]][1] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise InputError(f"no LEF for {component['master']}")
        if master["class"] == "CORE SPACER":
            continue
        used += master["size"][0] * master["size"][1]
    percent = 100.0 * used / core_area
    low = float(settings["CORE_UTILIZATION_MIN"])
    high = float(settings["CORE_UTILIZATION_MAX"])
    report.item("utilization", low <= percent <= high,
                f"{percent:.1f}% of the core ({used:.0f} of {core_area:.0f} um2), band {low:g} to {high:g}%"
                f" for {settings['CORE_UTILIZATION']}% routed")


def check_aspect(design, settings, report):
    x0, y0, x1, y1 = design["die"]
    ratio = (y1 - y0) / (x1 - x0)
    planned = float(settings["CORE_ASPECT_RATIO"])
    report.item("aspect", abs(ratio / planned - 1) <= 0.005,
                f"height to width {ratio:.4f}, planned {planned:g}")


def check_keepouts(design, masters, settings, report):
    halo = float(settings["MACRO_HALO"])
    macros = {n: c for n, c in design["components"].items() if masters[c["master"]]["class"] == "BLOCK"}
    missing = [n for n, c in macros.items() if not c["halo"] or min(c["halo"]) < halo - 1e-6]
    report.item("keepouts:halo", not missing and macros,
                f"{len(macros) - len(missing)} of {len(macros)} macros have a halo of {halo:g} um"
                + (f"; missing on {', '.join(sorted(missing)[:5])}" if missing else ""))
    zones = []
    for component in macros.values():
        x0, y0, x1, y1 = outline(component, masters)
        zones.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
    inside = []
    for name, component in design["components"].items():
        if masters[component["master"]]["class"] == "BLOCK" or component["place"] is None:
            continue
        x0, y0, x1, y1 = outline(component, masters)
        for zx0, zy0, zx1, zy1 in zones:
            if x0 < zx1 - 1e-6 and x1 > zx0 + 1e-6 and y0 < zy1 - 1e-6 and y1 > zy0 + 1e-6:
                inside.append(name)
                break
    report.item("keepouts:clear", not inside,
                f"{len(inside)} cells inside a macro keep-out" + (f", e.g. {inside[0]}" if inside else ""))


def check_pins(design, settings, layers, report):
    x0, y0, x1, y1 = design["die"]
    edge = settings["PIN_EDGE"]
    low, high = (float(v) for v in settings["PIN_SPAN"].split())
    limit = layers.index(settings["MAX_ROUTING_LAYER"])
    wrong = []
    count = 0
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        count += 1
        if pin["place"] is None:
            wrong.append(f"{name} unplaced")
            continue
        px, py = pin["place"]
        on_edge = {"left": abs(px - x0) < 0.5, "right": abs(px - x1) < 0.5,
                   "bottom": abs(py - y0) < 0.5, "top": abs(py - y1) < 0.5}[edge]
        along = py if edge in ("left", "right") else px
        if not on_edge or not low <= along <= high:
            wrong.append(f"{name} at ({px:.2f}, {py:.2f})")
        elif layers.index(pin["layer"]) > limit:
            wrong.append(f"{name} on {pin['layer']}")
    report.item("pins", count and not wrong,
                f"{count - len(wrong)} of {count} pins on the {edge} edge within {low:g} to {high:g} um"
                + (f"; off: {', '.join(wrong[:5])}" if wrong else ""))


def check_windows(design, masters, settings, report):
    master = settings["WINDOW_MASTER"]
    copy_pattern = re.compile(settings["WINDOW_COPY_PATTERN"])
    bank_pattern = re.compile(settings["WINDOW_BANK_PATTERN"])
    north = [int(v) for v in settings["WINDOW_NORTH_COPIES"].split()]
    south = [int(v) for v in settings["WINDOW_SOUTH_COPIES"].split()]
    die_middle = (design["die"][1] + design["die"][3]) / 2
    channel = float(settings["WINDOW_CHANNEL"])

    found = {}
    for name, component in design["components"].items():
        if component["master"] != master:
            continue
        copy = copy_pattern.search(name)
        bank = bank_pattern.search(name)
        if not copy or not bank:
            report.item("windows:names", False, f"{name} has no copy or bank index")
            return
        found[(int(copy.group(1)), int(bank.group(1)))] = (name, component)
    expected = {(c, b) for c in north + south for b in (0, 1)}
    report.item("windows:count", set(found) == expected,
                f"{len(found)} {master} macros, copies {sorted({c for c, _ in found})}")
    if set(found) != expected:
        return

    faults = []
    for row, copies in (("north", north), ("south", south)):
        previous_x = None
        for copy in copies:
            (name0, west), (name1, east) = found[(copy, 0)], found[(copy, 1)]
            box0, box1 = outline(west, masters), outline(east, masters)
            for name, component, box in ((name0, west, box0), (name1, east, box1)):
                middle = (box[1] + box[3]) / 2
                if (middle > die_middle) != (row == "north"):
                    faults.append(f"{name} not in the {row} row")
                addr = pin_centre(component, masters, "addr_in[0]")[1]
                data = pin_centre(component, masters, "rd_out[0]")[1]
                if (addr < data) != (row == "north"):
                    faults.append(f"{name} ({component['orient']}) has addr_in away from the band")
            if box0[0] >= box1[0]:
                faults.append(f"copy {copy}: bank 0 is not west of bank 1")
            pins0 = pin_centre(west, masters, "clk")[0]
            pins1 = pin_centre(east, masters, "clk")[0]
            if abs(pins0 - box0[2]) > 0.1 or abs(pins1 - box1[0]) > 0.1:
                faults.append(f"copy {copy}: pins of {west['orient']}/{east['orient']} do not face the channel")
            gap = box1[0] - box0[2]
            if abs(gap - channel) > 1.0:
                faults.append(f"copy {copy}: channel {gap:.2f} um, planned {channel:g}")
            if previous_x is not None and box0[0] < previous_x:
                faults.append(f"copy {copy} is not east of the copy before it in the {row} row")
            previous_x = box1[2]
    report.item("windows:orientation", not faults,
                "hash ways north, repeats south, pins facing channels, addr_in towards the band"
                if not faults else "; ".join(faults[:6]))


def check_hash(design, masters, settings, report):
    master = settings["HASH_MASTER"]
    windows = [outline(c, masters) for c in design["components"].values()
               if c["master"] == settings["WINDOW_MASTER"]]
    west_of_windows = min(box[0] for box in windows) if windows else design["die"][2]
    slices = {n: c for n, c in design["components"].items() if c["master"] == master}
    faults = []
    for name, component in slices.items():
        box = outline(component, masters)
        if box[2] > west_of_windows + 1e-6:
            faults.append(f"{name} is not in the west column")
        pins = pin_centre(component, masters, "rclk")[0]
        if abs(pins - box[0]) > 0.1:
            faults.append(f"{name} ({component['orient']}) has its pins away from the hash logic")
    report.item("hash:orientation", len(slices) == 4 and not faults,
                f"{len(slices)} {master} in the west column, pins west" if not faults else "; ".join(faults[:4]))


def check_scan(design, settings, report):
    chains = int(settings["SCAN_CHAINS"])
    components = design["components"]
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDF")}
    plain = [n for n, c in components.items() if re.match(r"(DFF|DHL|DLL)", c["master"])]
    report.item("scan:swapped", scan_flops and not plain,
                f"{len(scan_flops)} scan flops, {len(plain)} plain flops or latches"
                + (f", e.g. {plain[0]}" if plain else ""))

    pins_of = {}
    port_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
            else:
                pins_of.setdefault(instance, {})[pin] = net
    repeaters = re.compile(r"(BUF|INV|HB)")

    def next_links(net):
        """SI pins and ports that a net reaches, through buffers and inverters."""
        found, seen, frontier = [], set(), [net]
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN":
                    found.append(("port", pin))
                elif instance in scan_flops and pin == "SI":
                    found.append(("flop", instance))
                elif repeaters.match(components[instance]["master"]) and pin == "A":
                    output = pins_of[instance].get("Y")
                    if output:
                        frontier.append(output)
        return found

    on_chain = {}
    lengths = []
    faults = []
    for chain in range(chains):
        start = f"{settings['SCAN_IN']}[{chain}]"
        end = f"{settings['SCAN_OUT']}[{chain}]"
        net = port_net.get(start)
        length = 0
        while net is not None:
            links = next_links(net)
            flops = [name for kind, name in links if kind == "flop"]
            ports = [name for kind, name in links if kind == "port" and name != start]
            if len(flops) > 1:
                faults.append(f"chain {chain} forks at net {net}")
                break
            if flops:
                flop = flops[0]
                if flop in on_chain:
                    faults.append(f"{flop} is on chains {on_chain[flop]} and {chain}")
                    break
                on_chain[flop] = chain
                length += 1
                net = pins_of[flop].get("QN")
                continue
            if end not in ports:
                faults.append(f"chain {chain} does not reach {end} (stops at net {net})")
            break
        if net is None and length == 0:
            faults.append(f"{start} drives nothing")
        lengths.append(length)
    off = scan_flops - set(on_chain)
    if off:
        faults.append(f"{len(off)} scan flops on no chain, e.g. {sorted(off)[0]}")
    report.item("scan:chains", not faults,
                f"{chains} chains of {', '.join(str(n) for n in lengths)} flops" if not faults
                else "; ".join(faults[:5]))


def check_layers(design, settings, layers, limits, report):
    limit = limits.get("routing", {}).get("top_layer")
    supply_limit = limits.get("routing", {}).get("top_supply_layer", limit)
    setting = settings["MAX_ROUTING_LAYER"]
    faults = []
    if limit is None:
        faults.append("the limits give no routing.top_layer")
    else:
        if layers.index(setting) > layers.index(limit):
            faults.append(f"MAX_ROUTING_LAYER {setting} is above {limit}")
        above = sorted(l for l in design["routed_layers"] if l in layers and layers.index(l) > layers.index(limit))
        if above:
            faults.append(f"signal wires on {', '.join(above)}")
        above = sorted(l for l in design["supply_layers"]
                       if l in layers and layers.index(l) > layers.index(supply_limit))
        if above:
            faults.append(f"supply wires on {', '.join(above)}")
    report.item("layers", not faults,
                f"routing up to {setting}, limit {limit}, supply up to {supply_limit}" if not faults
                else "; ".join(faults))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", required=True, help="the level's layout settings")
    parser.add_argument("--limits", required=True, help="the level's locked limits (TOML)")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        masters, layers = read_lefs(args.lef)
        design = read_def(args.def_file)
        report = Report()
        check_utilization(design, masters, settings, report)
        check_aspect(design, settings, report)
        check_keepouts(design, masters, settings, report)
        check_pins(design, settings, layers, report)
        check_windows(design, masters, settings, report)
        check_hash(design, masters, settings, report)
        check_scan(design, settings, report)
        check_layers(design, settings, layers, limits, report)
    except (InputError, KeyError, ValueError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL input: {error.__class__.__name__}: {error}")
        print("check_floorplan: FAIL (not checked)")
        return 2
    print(f"check_floorplan: {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
