#!/usr/bin/env python3
"""Setup and hold of the flat sessions, one report each, in one table."""

import re
import sys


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
        elif words[0] in ("boundary", "nominal"):
            match = re.fullmatch(r"(?:boundary|nominal) (\S+) (in|out) paths (\d+) launch (\S+) (\S+) "
                                 r"capture (\S+) (\S+) skew (\S+) (\S+)", line)
            if not match:
                raise ValueError(f"{path}: unparsed line: {line}")
            instance, direction, count = match.group(1), match.group(2), int(match.group(3))
            found.setdefault(words[0], []).append(
                (instance, direction, count) + tuple(float(value) for value in match.groups()[3:]))
        elif words[0] == "unannotated":
            found["unannotated"] = words[2:]
            if int(words[1]) != len(found["unannotated"]):
                raise ValueError(f"{path}: unparsed line: {line}")
    missing = [key for key in ("mode", "setup", "hold", "unannotated") if key not in found]
    if found.get("clocks") == "propagated":
        missing += [key for key in ("boundary", "nominal") if key not in found]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} line")
    return found


def main():
    paths = sys.argv[1:]
    if not paths:
        sys.exit("flat_timing_report: no report given")
    failed = []
    print(f"{'mode':<6} {'corner':<6} {'clocks':<10} {'setup wns':>9} {'tns':>9} {'worst':>8} "
          f"{'hold wns':>9} {'tns':>9} {'worst':>8} {'unannotated':>11}")
    unannotated = set()
    boundaries = []
    nominals = []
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
        for row in report.get("boundary", []):
            boundaries.append((report["mode"], report["corner"]) + row)
        for row in report.get("nominal", []):
            nominals.append((report["mode"], report["corner"]) + row)
        if report["unannotated"]:
            failed.append(path)
    print("(ps)")
    titles = (
        (boundaries, "clock arrival at the registers on both sides of each engine boundary, from the worst setup\n"
                     "path to each endpoint, with the OCV derates (launch late, capture early); skew is capture\n"
                     "minus launch"),
        (nominals, "the same without the OCV derates, so that launch and capture differ by the clock tree alone"))
    for rows, title in titles:
        if not rows:
            continue
        print(title)
        print(f"{'mode':<6} {'corner':<6} {'instance':<10} {'dir':<4} {'paths':>5} "
              f"{'launch':>15} {'capture':>15} {'skew':>15}")
        for mode, corner, instance, direction, count, *values in rows:
            launch, capture, skew = (f"{low:.1f}..{high:.1f}" for low, high in zip(values[::2], values[1::2]))
            print(f"{mode:<6} {corner:<6} {instance:<10} {direction:<4} {count:>5} {launch:>15} {capture:>15} {skew:>15}")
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
