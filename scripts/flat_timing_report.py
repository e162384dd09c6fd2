#!/usr/bin/env python3
"""Setup and hold of the flat sessions, one report each, in one table."""

import argparse
import re
import sys

BOUNDARY = re.compile(r"(boundary|nominal) (\S+) (in|out) (registers|gates) paths (\d+)"
                      r"(?: launch (\S+) (\S+) capture (\S+) (\S+) skew (\S+) (\S+))?")
SCAN_ENABLE = re.compile(r"scan_enable (\S+) endpoints (\d+) settle (\S+) (\S+) hold (\S+) (\S+)")
SCAN_CLOCKS = ("clk", "apb_pclk")
LABELS = ("boundary", "nominal")
KINDS = ("registers", "gates")
# The port registers on both sides of an engine boundary are held to this clock
# skew, without the derates (specification, Budgets; a speed grade gives its
# own by --register-skew-ps). A clock-gate enable is timed by the gate's own
# check, so its skew is shown only.
REGISTER_SKEW_PS = 60.0


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ValueError(f"no report {path} ({error.strerror})")
    found = {}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "mode":
            found["mode"], found["corner"], found["clocks"] = words[1], words[3], words[5]
        elif words[0] in ("setup", "hold"):
            match = re.fullmatch(r"(setup|hold) wns (\S+) tns (\S+) worst (\S+)", line)
            if not match:
                raise ValueError(f"{path}: unparsed line: {line}")
            found[words[0]] = tuple(float(value) for value in match.groups()[1:])
        elif words[0] in LABELS:
            match = BOUNDARY.fullmatch(line)
            if not match or (int(match.group(5)) > 0) != (match.group(6) is not None):
                raise ValueError(f"{path}: unparsed line: {line}")
            label, instance, direction, kind, count = match.groups()[:5]
            values = tuple(float(value) for value in match.groups()[5:]) if match.group(6) else None
            found.setdefault(label, []).append((instance, direction, kind, int(count), values))
        elif words[0] == "scan_enable":
            match = SCAN_ENABLE.fullmatch(line)
            if not match or match.group(1) not in SCAN_CLOCKS or not int(match.group(2)):
                raise ValueError(f"{path}: unparsed line: {line}")
            clock, count, settle, settle_end, hold, hold_end = match.groups()
            found.setdefault("scan_enable", {})[clock] = (int(count), float(settle), settle_end,
                                                          float(hold), hold_end)
        elif words[0] == "unannotated":
            found["unannotated"] = words[2:]
            if int(words[1]) != len(found["unannotated"]):
                raise ValueError(f"{path}: unparsed line: {line}")
    missing = [key for key in ("mode", "setup", "hold", "unannotated") if key not in found]
    if found.get("clocks") == "propagated":
        missing += [key for key in LABELS if key not in found]
    if found.get("mode") == "shift":
        missing += [f"scan_enable {clock}" for clock in SCAN_CLOCKS
                    if clock not in found.get("scan_enable", {})]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} line")

    # every boundary needs a row of each kind, the gates' row even when it holds no path
    for label in LABELS:
        rows = found.get(label, [])
        sides = {(instance, direction) for instance, direction, *_ in rows}
        for kind in KINDS:
            have = {(instance, direction) for instance, direction, row_kind, *_ in rows if row_kind == kind}
            if rows and not have:
                raise ValueError(f"{path}: no {label} {kind} lines")
            unmatched = sorted(sides - have)
            if unmatched:
                raise ValueError(f"{path}: no {label} {kind} line for {' '.join(unmatched[0])}")
        for instance, direction, kind, count, _ in rows:
            if kind == "registers" and not count:
                raise ValueError(f"{path}: no register path across {instance} {direction}")
    return found


def span(values):
    return f"{values[0]:.1f}..{values[1]:.1f}" if values else "-"


def print_boundaries(rows, title):
    print(title)
    print(f"{'mode':<6} {'corner':<6} {'instance':<10} {'dir':<4} {'endpoints':<12} {'paths':>5} "
          f"{'launch':>15} {'capture':>15} {'skew':>15}")
    for kind, name in (("registers", "registers"), ("gates", "gate enables")):
        for mode, corner, instance, direction, row_kind, count, values in rows:
            if row_kind != kind:
                continue
            launch, capture, skew = (span(values[index:index + 2] if values else None) for index in (0, 2, 4))
            print(f"{mode:<6} {corner:<6} {instance:<10} {direction:<4} {name:<12} {count:>5} "
                  f"{launch:>15} {capture:>15} {skew:>15}")
    print("(ps)")


def print_ranges(rows, sessions, title):
    """Skew over the four engines, by session, endpoint kind and direction."""
    print(title)
    columns = [(kind, direction) for kind in KINDS for direction in ("in", "out")]
    print(f"{'mode':<6} {'corner':<6} " + " ".join(f"{kind + ' ' + direction:>16}" for kind, direction in columns))
    for mode, corner in sessions:
        cells = []
        for kind, direction in columns:
            skews = [values[4:6] for row_mode, row_corner, _, row_direction, row_kind, count, values in rows
                     if (row_mode, row_corner, row_direction, row_kind) == (mode, corner, direction, kind) and count]
            cells.append(span((min(low for low, _ in skews), max(high for _, high in skews)) if skews else None))
        print(f"{mode:<6} {corner:<6} " + " ".join(f"{cell:>16}" for cell in cells))
    print("(ps)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--register-skew-ps", type=float, default=REGISTER_SKEW_PS)
    parser.add_argument("paths", nargs="*")
    args = parser.parse_args()
    paths = args.paths
    if not paths:
        sys.exit("flat_timing_report: no report given")
    bound = args.register_skew_ps
    failed = []
    print(f"{'mode':<6} {'corner':<6} {'clocks':<10} {'setup wns':>9} {'tns':>9} {'worst':>8} "
          f"{'hold wns':>9} {'tns':>9} {'worst':>8} {'unannotated':>11}")
    unannotated = set()
    scan_enable = []
    sessions = []
    boundaries = {label: [] for label in LABELS}
    for path in paths:
        try:
            report = read(path)
        except ValueError as error:
            print(f"FAIL {error}")
            failed.append(path)
            continue
        setup, hold = report["setup"], report["hold"]
        print(f"{report['mode']:<6} {report['corner']:<6} {report['clocks']:<10} {setup[0]:>9.1f} {setup[1]:>9.1f} "
              f"{setup[2]:>8.1f} {hold[0]:>9.1f} {hold[1]:>9.1f} {hold[2]:>8.1f} {len(report['unannotated']):>11}")
        if setup[0] < 0 or hold[0] < 0:
            failed.append(path)
        unannotated.update(report["unannotated"])
        for clock, row in report.get("scan_enable", {}).items():
            scan_enable.append((report["corner"], clock) + row)
        if report["unannotated"]:
            failed.append(path)
        if any(report.get(label) for label in LABELS):
            sessions.append((report["mode"], report["corner"]))
        for label in LABELS:
            for row in report.get(label, []):
                boundaries[label].append((report["mode"], report["corner"]) + row)
    print("(ps)")

    if boundaries["boundary"]:
        print_boundaries(boundaries["boundary"],
                         "clock arrival on both sides of each engine boundary, from the worst setup path to each\n"
                         "endpoint, with the OCV derates (launch late, capture early). Skew is capture minus launch.\n"
                         "Clock-gate enables are captured at the gate's clock pin and are listed apart from the registers.")
    if boundaries["nominal"]:
        print_boundaries(boundaries["nominal"],
                         "the same without the OCV derates, so that launch and capture differ by the clock tree alone")
    for label, title in (("boundary", "skew over the four engines, with the OCV derates"),
                         ("nominal", "skew over the four engines, without the OCV derates")):
        if boundaries[label]:
            print_ranges(boundaries[label], sessions, title)
    skewed = [row for row in boundaries["nominal"]
              if row[4] == "registers" and row[5] and max(abs(row[6][4]), abs(row[6][5])) > bound]
    for mode, corner, instance, direction, _, _, values in skewed:
        print(f"FAIL {mode} {corner} {instance} {direction}: register skew {span(values[4:6])} ps, "
              f"beyond {bound:g} ps without the derates")
        failed.append(f"{mode} {corner}")
    if sessions:
        print(f"Register skew without the derates is held to {bound:g} ps either way; "
              "the gate enables' skew is shown only.")

    if scan_enable:
        print("scan_en's switching (timed in no mode by the constraints): how long before an edge of the clock at\n"
              "its port scan_en must have settled at every scan flop and clock gate of that clock, and how long\n"
              "after the edge it must stay, with the OCV derates (shift mode, free of case analysis)")
        print(f"{'corner':<6} {'clock':<9} {'endpoints':>9} {'settle':>8} {'hold':>8}  worst endpoints")
        for corner, clock, count, settle, settle_end, hold, hold_end in scan_enable:
            print(f"{corner:<6} {clock:<9} {count:>9} {settle:>8.1f} {hold:>8.1f}  {settle_end}, {hold_end}")
        print("(ps)")

    if unannotated:
        shown = sorted(unannotated)
        print(f"FAIL loaded nets without parasitics, by driver: {' '.join(shown[:8])}"
              + (f" and {len(shown) - 8} more" if len(shown) > 8 else ""))
    if failed:
        print(f"flat_timing: FAIL ({len(set(failed))} of {len(paths)} sessions)")
        return 1
    print(f"flat_timing: PASS ({len(paths)} sessions)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
