#!/usr/bin/env python3
"""Patched copy of the design for release 1.2"""

import argparse
import json
import os
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from prepare import apply_patch, sync  # noqa: E402

# Release 1.2's bench patch and runs are applied when present
PATCHES = [("eco/rtl.patch", True), ("eco/tb.patch", True), ("eco12/rtl.patch", True), ("eco12/tb.patch", False)]
BENCHES = [("eco/bench.json", True), ("eco12/bench.json", False)]
SDC_FILES = ["constraints/dpda_func.sdc", "eco12/dpda_func.sdc"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/eco12/src")
    arguments = parser.parse_args()
    prefix = arguments.out.rstrip("/") + "/"

    with open("design.json") as handle:
        design = json.load(handle)

    with tempfile.TemporaryDirectory() as tree:
        # Copy and patch the sources
        for folder in ("rtl", "tb"):
            shutil.copytree(folder, os.path.join(tree, folder))
        for patch, required in PATCHES:
            if not os.path.exists(patch):
                if required:
                    sys.exit(f"prepare: FAIL missing {patch}")
                print(f"prepare: no {patch}, skipped")
                continue
            apply_patch(tree, patch)

        # Add each release's bench runs
        def moved(path):
            return prefix + path if path.split("/")[0] in ("rtl", "tb") else path

        bench_files = list(design["bench"]["files"])
        plusargs = list(design["bench"]["plusargs"])
        for name, required in BENCHES:
            if not os.path.exists(name):
                if required:
                    sys.exit(f"prepare: FAIL missing {name}")
                print(f"prepare: no {name}, skipped")
                continue
            with open(name) as handle:
                bench = json.load(handle)
            bench_files += [path for path in bench.get("files", []) if path not in bench_files]
            plusargs += bench.get("plusargs", [])

        design["files"] = [moved(path) for path in design["files"]]
        design["bench"]["files"] = [moved(path) for path in bench_files]
        design["bench"]["plusargs"] = plusargs
        design["flow"]["sdc"] = SDC_FILES
        for path in design["files"] + design["bench"]["files"]:
            if path.startswith(prefix) and not os.path.exists(os.path.join(tree, path[len(prefix):])):
                sys.exit(f"prepare: FAIL {path} is not in the patched copy")
        with open(os.path.join(tree, "design.json"), "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
        print(f"prepare: {len(plusargs)} bench runs")

        # List the four-state check's files in the copy
        with open("tests/xcheck/dpda_xcheck.f") as handle:
            lines = [moved(line.strip()) for line in handle if line.strip()]
        with open(os.path.join(tree, "dpda_xcheck.f"), "w") as handle:
            handle.write("\n".join(lines) + "\n")

        changed = sync(tree, arguments.out)
    print(f"prepare: {arguments.out} written, {changed} files changed")


if __name__ == "__main__":
    main()
