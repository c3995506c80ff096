#!/usr/bin/env python3
"""Patched copy of the design for the register read-back ECO.

Copies rtl/ and tb/ of release 1.0, applies eco/rtl.patch and eco/tb.patch, and
writes the ECO's design.json and four-state file list beside them. A file in the
copy is rewritten only when its content changes, so make reruns only what the
patch changed.
"""

import argparse
import filecmp
import json
import os
import shutil
import subprocess
import sys
import tempfile

PATCHES = ["eco/rtl.patch", "eco/tb.patch"]


def apply_patch(tree, patch):
    print(f"prepare: applying {patch}")
    result = subprocess.run(
        ["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", tree, "-i", os.path.abspath(patch)],
        capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0 or ".rej" in result.stdout:
        sys.stderr.write(result.stderr)
        sys.exit(f"prepare: FAIL {patch} does not apply")


def sync(source, target):
    changed = 0
    for root, _, files in os.walk(source):
        for name in files:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, source)
            destination = os.path.join(target, relative)
            if os.path.exists(destination) and filecmp.cmp(path, destination, shallow=False):
                continue
            os.makedirs(os.path.dirname(destination), exist_ok=True)
            shutil.copyfile(path, destination)
            changed += 1
    for root, _, files in os.walk(target):
        for name in files:
            path = os.path.join(root, name)
            if not os.path.exists(os.path.join(source, os.path.relpath(path, target))):
                os.remove(path)
                changed += 1
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/eco/src")
    arguments = parser.parse_args()
    prefix = arguments.out.rstrip("/") + "/"

    with open("design.json") as handle:
        design = json.load(handle)
    with open("eco/bench.json") as handle:
        bench = json.load(handle)

    with tempfile.TemporaryDirectory() as tree:
        # Copy and patch the sources
        for folder in ("rtl", "tb"):
            shutil.copytree(folder, os.path.join(tree, folder))
        for patch in PATCHES:
            if not os.path.exists(patch):
                sys.exit(f"prepare: FAIL missing {patch}")
            apply_patch(tree, patch)

        # Point the design's lists at the copy
        def moved(path):
            return prefix + path if path.split("/")[0] in ("rtl", "tb") else path

        design["files"] = [moved(path) for path in design["files"]]
        design["bench"]["files"] = [moved(path) for path in design["bench"]["files"] + bench["files"]]
        design["bench"]["plusargs"] = design["bench"]["plusargs"] + bench["plusargs"]
        for path in design["files"] + design["bench"]["files"]:
            if path.startswith(prefix) and not os.path.exists(os.path.join(tree, path[len(prefix):])):
                sys.exit(f"prepare: FAIL {path} is not in the patched copy")
        with open(os.path.join(tree, "design.json"), "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")

        # Four-state check on the patched RTL
        with open("tests/xcheck/dpda_xcheck.f") as handle:
            lines = [moved(line.strip()) for line in handle if line.strip()]
        with open(os.path.join(tree, "dpda_xcheck.f"), "w") as handle:
            handle.write("\n".join(lines) + "\n")

        changed = sync(tree, arguments.out)
    print(f"prepare: {arguments.out} written, {changed} files changed")


if __name__ == "__main__":
    main()
