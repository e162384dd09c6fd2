#!/usr/bin/env python3
"""Holds the macros of a revision's layout to the base's: the same instances, masters, places and orientations."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_macros(path, masters):
    """Placed instances of the named masters: name -> (master, x, y, orientation) in DEF units."""
    found = {}
    statement = ""
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components:
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                text = statement.strip()
                statement = ""
                parts = text.split()
                if len(parts) < 3 or parts[2] not in masters:
                    continue
                match = COMPONENT.match(text)
                if not match:
                    raise ValueError(f"{path}: unparsed component: {text}")
                name, master, _, x, y, orientation = match.groups()
                found[name] = (master, int(x), int(y), orientation)
    if not in_components:
        raise ValueError(f"{path}: no COMPONENTS section")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's routed DEF")
    parser.add_argument("--revision", required=True, help="the revision's routed DEF")
    parser.add_argument("--masters", nargs="+", required=True, help="the macros' masters")
    args = parser.parse_args()

    try:
        base = read_macros(args.base, set(args.masters))
        revision = read_macros(args.revision, set(args.masters))
    except (OSError, ValueError) as error:
        print(f"frozen_macros: FAIL ({error})")
        return 1
    if not base:
        print(f"frozen_macros: FAIL (no instance of {', '.join(args.masters)} in {args.base})")
        return 1

    faults = []
    for name in sorted(set(base) | set(revision)):
        if name not in revision:
            faults.append(f"{name}: removed")
        elif name not in base:
            faults.append(f"{name}: added")
        elif base[name] != revision[name]:
            faults.append(f"{name}: {' '.join(map(str, base[name]))} in the base, "
                          f"{' '.join(map(str, revision[name]))} in the revision")
    for fault in faults:
        print(f"  {fault}")
    print(f"{len(base)} macros in the base, {len(faults)} changed")
    print(f"frozen_macros: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
