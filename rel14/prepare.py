#!/usr/bin/env python3
"""Source copy of release 1.4"""

import argparse
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "eco"))
from prepare import apply_patch  # noqa: E402

PATCHES = [("rel14/rtl.patch", True), ("rel14/tb.patch", False)]
BENCH = "rel14/bench.json"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/rel14/src")
    arguments = parser.parse_args()
    out = arguments.out.rstrip("/")
    prefix = out + "/"

    # Release 1.2's patched copy
    result = subprocess.run([sys.executable, "eco12/prepare.py", "--out", out])
    if result.returncode != 0:
        sys.exit("prepare: FAIL release 1.2's copy was not written")

    # Apply the mends of release 1.4
    for patch, required in PATCHES:
        if os.path.exists(patch):
            apply_patch(out, patch)
        elif required:
            sys.exit(f"prepare: FAIL missing {patch}")
        else:
            print(f"prepare: no {patch}, skipped")

    # Add the bench runs of release 1.4
    design_path = os.path.join(out, "design.json")
    with open(design_path) as handle:
        design = json.load(handle)
    if os.path.exists(BENCH):
        with open(BENCH) as handle:
            bench = json.load(handle)
        files = [prefix + path if path.split("/")[0] in ("rtl", "tb") else path for path in bench.get("files", [])]
        for path in files:
            if path.startswith(prefix) and not os.path.exists(path):
                sys.exit(f"prepare: FAIL {path} is not in the patched copy")
        design["bench"]["files"] += [path for path in files if path not in design["bench"]["files"]]
        design["bench"]["plusargs"] += [entry for entry in bench.get("plusargs", []) if entry not in design["bench"]["plusargs"]]
    else:
        print(f"prepare: no {BENCH}, skipped")
    text = json.dumps(design, indent=2) + "\n"
    if open(design_path).read() != text:
        with open(design_path, "w") as handle:
            handle.write(text)
    print(f"prepare: {out} holds release 1.4 with {len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
