#!/usr/bin/env python3
"""Lay out the patched copy of the design for an ECO.

Copies the frozen RTL, model, testbench and design description into a folder under build/,
applies the ECO's patches to the copy (patch -p1, in name order), and rewrites the copy's
design description so that its RTL, bench and model paths point into the copy. The frozen
files are never edited. Fails on a patch that does not apply cleanly.
"""
import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "model", "tb", "design.json", "constraints"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patches", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for item in COPIED:
        if os.path.isdir(item):
            shutil.copytree(item, os.path.join(args.out, item))
        else:
            shutil.copy2(item, os.path.join(args.out, item))

    for patch in sorted(args.patches):
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                 "-d", args.out, "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0 or "FAILED" in result.stdout or "offset" in result.stdout.lower() \
                or "fuzz" in result.stdout.lower():
            print(result.stderr.strip(), file=sys.stderr)
            sys.exit(f"eco_source: {patch} does not apply cleanly to the frozen files")

    # paths of the copy, relative to the project's root
    description_path = os.path.join(args.out, "design.json")
    with open(description_path) as handle:
        description = json.load(handle)

    def moved(path):
        copied = os.path.join(args.out, path)
        return copied if path.split("/")[0] in COPIED and os.path.exists(copied) else path

    description["files"] = [moved(path) for path in description["files"]]
    description["bench"]["files"] = [moved(path) for path in description["bench"]["files"]]
    description["model"] = moved(description["model"])
    with open(description_path, "w") as handle:
        json.dump(description, handle, indent=2)
        handle.write("\n")
    print(f"eco_source: {len(args.patches)} patches applied in {args.out}")


if __name__ == "__main__":
    main()
