#!/usr/bin/env python3
"""Points a revision's copy of the sources at itself: its design files and its bench's cases."""

import argparse
import glob
import json
import os
import sys

COPIED = ("rtl", "tb", "sim", "tests/cases")
BENCH_CASES = '"tests/cases/'


def inside(path, folder):
    return path == folder or path.startswith(folder + "/")


def relocate(value, copy, folders):
    if isinstance(value, str):
        if any(inside(value, folder) for folder in folders):
            return os.path.join(copy, value)
        return value
    if isinstance(value, list):
        return [relocate(item, copy, folders) for item in value]
    if isinstance(value, dict):
        return {key: relocate(item, copy, folders) for key, item in value.items()}
    return value


def named_paths(design):
    bench = design.get("bench") or {}
    return design["files"] + bench.get("files", []) + bench.get("data", [])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="the copy's folder, as seen from the project's root")
    arguments = parser.parse_args()
    copy = os.path.normpath(arguments.copy)
    folders = [folder for folder in COPIED if os.path.isdir(os.path.join(copy, folder))]
    errors = []

    # design files
    designs = [os.path.join(copy, "design.json")] + sorted(glob.glob(os.path.join(copy, "designs", "*.json")))
    for path in designs:
        with open(path) as handle:
            design = relocate(json.load(handle), copy, folders)
        missing = [name for name in named_paths(design) if not os.path.exists(name)]
        errors += [f"{path}: {name} does not exist" for name in missing]
        with open(path, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")

    # The bench opens tests/cases/NAME from the project's root, where the base's
    # cases are, so its paths are moved into the copy as well.
    if "tests/cases" in folders:
        for path in sorted(glob.glob(os.path.join(copy, "tb", "*.sv"))):
            with open(path) as handle:
                text = handle.read()
            count = text.count(BENCH_CASES)
            if count == 0:
                continue
            with open(path, "w") as handle:
                handle.write(text.replace(BENCH_CASES, f'"{copy}/tests/cases/'))
            print(f"{path}: {count} paths of the bench's cases moved into {copy}")
        if not any(f'$readmemh({{"{copy}/tests/cases/' in open(path).read()
                   for path in glob.glob(os.path.join(copy, "tb", "*.sv"))):
            errors.append(f"no bench in {copy}/tb reads its cases from {copy}/tests/cases")
    else:
        errors.append(f"{copy} holds no tests/cases")

    for error in errors:
        print(f"relocate: {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
