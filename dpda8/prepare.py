#!/usr/bin/env python3
"""Source copy of the eight-lane derivative.

Writes release 1.4's copy (release 1.0's RTL and bench with the patches of
releases 1.1, 1.2 and 1.4) to the output folder, applies the derivative's own
patches when they exist, and points the design's file lists at the derivative's lane-count
package in place of the release one. A file is rewritten only when its content
changes, so make reruns only what changed.
"""

import argparse
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "eco"))
from prepare import apply_patch  # noqa: E402

PARAMS = "dpda8/dpda_params.sv"
PATCHES = ["dpda8/rtl.patch", "dpda8/tb.patch"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/dpda8/src")
    arguments = parser.parse_args()
    out = arguments.out.rstrip("/")
    prefix = out + "/"

    result = subprocess.run([sys.executable, "rel14/prepare.py", "--out", out])
    if result.returncode != 0:
        sys.exit("prepare: FAIL release 1.4's copy was not written")

    # The derivative's own patches, applied after release 1.4's
    for patch in PATCHES:
        if os.path.exists(patch):
            apply_patch(out, patch)
        else:
            print(f"prepare: no {patch}, skipped")

    # The lane-count package of the derivative
    release_params = prefix + "rtl/dpda_params.sv"
    design_path = os.path.join(out, "design.json")
    with open(design_path) as handle:
        design = json.load(handle)
    swapped = 0
    for key in ("files",):
        design[key] = [PARAMS if path == release_params else path for path in design[key]]
        swapped += design[key].count(PARAMS)
    bench = design["bench"]
    bench["files"] = [PARAMS if path == release_params else path for path in bench["files"]]
    swapped += bench["files"].count(PARAMS)
    if swapped != 2:
        sys.exit(f"prepare: FAIL expected the lane-count package in the design and bench lists, found {swapped}")
    design["spec"] = "doc/plan.rst"
    text = json.dumps(design, indent=2) + "\n"
    if not os.path.exists(design_path) or open(design_path).read() != text:
        with open(design_path, "w") as handle:
            handle.write(text)

    xcheck_path = os.path.join(out, "dpda_xcheck.f")
    lines = [line.strip() for line in open(xcheck_path) if line.strip()]
    if release_params not in lines:
        sys.exit("prepare: FAIL the four-state list has no lane-count package")
    text = "\n".join(PARAMS if line == release_params else line for line in lines) + "\n"
    if open(xcheck_path).read() != text:
        with open(xcheck_path, "w") as handle:
            handle.write(text)
    # The release package stays out of the copy, so nothing builds three lanes from it
    os.remove(os.path.join(out, "rtl", "dpda_params.sv"))
    print(f"prepare: {out} holds the derivative with {PARAMS}")


if __name__ == "__main__":
    main()
