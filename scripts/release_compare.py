#!/usr/bin/env python3
"""A release's outputs of two builds, file by file, byte for byte.

    release_compare.py [--release 1.1] --reference BUILD_A --build BUILD_B
    release_compare.py [--release 1.1] --list

For release 1.0 each build folder is one that 'make handoff' filled, and the
files compared are the netlists (synthesized and routed), DEFs and GDS of the
base's engine and of each revision's engine. Release 1.1 is the speed grade
g1000's engine in the same folder's g1000/, which 'make handoff-g1000' fills.
The tops are left out: release 1.3 gives every top a new layout for the APB
slave's repair, and only the engines stay those of releases 1.0 and 1.1. A
file that is missing on either side, or differs, fails; the check passes only
when every file is present on both sides and equal.
"""

import argparse
import hashlib
import os
import sys

REVISIONS = ("margin", "blockrep")
ENGINE_FILES = ("synth/synth.v", "results/6_final.v", "results/6_final.def", "results/6_final.gds")


def release_files(release="1.0"):
    if release == "1.1":
        return [f"g1000/lzms_engine/{name}" for name in ENGINE_FILES]
    files = [f"lzms_engine/{name}" for name in ENGINE_FILES]
    for revision in REVISIONS:
        files += [f"eco/{revision}/lzms_engine/{name}" for name in ENGINE_FILES]
    return files


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest(), os.path.getsize(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", help="build folder of the reference commit")
    parser.add_argument("--build", help="build folder of the commit under test")
    parser.add_argument("--release", choices=("1.0", "1.1"), default="1.0")
    parser.add_argument("--list", action="store_true", help="print the files compared, and compare nothing")
    args = parser.parse_args()
    if args.list:
        print("\n".join(release_files(args.release)))
        return 0
    if not (args.reference and args.build):
        parser.error("--reference and --build are both needed")
    failed = 0
    files = release_files(args.release)
    for name in files:
        sides = []
        for root in (args.reference, args.build):
            path = os.path.join(root, name)
            try:
                sides.append(digest(path))
            except OSError as error:
                sides.append(None)
                print(f"FAIL {name}: cannot read {path} ({error.strerror})")
        if None in sides:
            failed += 1
            continue
        (ref_sha, ref_size), (new_sha, new_size) = sides
        if ref_sha == new_sha:
            print(f"same {name} ({new_size} bytes, sha256 {new_sha[:16]})")
        else:
            failed += 1
            print(f"FAIL {name}: differs ({ref_size} and {new_size} bytes)")
    if failed:
        print(f"release_compare: FAIL release {args.release} ({failed} of {len(files)} files missing or different)")
        return 1
    print(f"release_compare: PASS release {args.release} ({len(files)} files byte for byte)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
