#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# design_paths.py    Design file of the patched copy, from the root
# ---------------------------------------------------------------------------

# Sign-off reads the paths of a design file from the project's root, so the
# copy's own sources get the copy's folder in front. Constraints and the flow
# are not copied and keep their root paths.

import json
import os
import sys

COPIED = ("files", "inc", "spec", "model")
BENCH_COPIED = ("files", "inc", "data")


def moved(copy, path):
    if not os.path.exists(os.path.join(copy, path)):
        sys.exit(f"design_paths: FAIL, {path} is named in the design file but is not in {copy}")
    return os.path.join(copy, path)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: design_paths.py COPY")
    copy = sys.argv[1]
    with open(os.path.join(copy, "design.json")) as handle:
        design = json.load(handle)

    for key in COPIED:
        value = design.get(key)
        if isinstance(value, list):
            design[key] = [moved(copy, path) for path in value]
        elif isinstance(value, str):
            design[key] = moved(copy, value)

    bench = design.get("bench") or {}
    for key in BENCH_COPIED:
        if bench.get(key):
            bench[key] = [moved(copy, path) for path in bench[key]]

    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
