#!/usr/bin/env python3
"""Write the design description of a patched copy of the sources.

usage: scripts/eco_design.py DESIGN_JSON SOURCE_DIR RUNS_FILE OUTPUT
"""
import json
import os
import sys

COPIED = ("rtl/", "tb/")


def moved(value, source, missing):
    if isinstance(value, dict):
        return {key: moved(item, source, missing) for key, item in value.items()}
    if isinstance(value, list):
        return [moved(item, source, missing) for item in value]
    if isinstance(value, str) and value.startswith(COPIED):
        path = f"{source}/{value}"
        if not os.path.isfile(path):
            missing.append(path)
        return path
    return value


def extra_runs(runs_file):
    if not os.path.isfile(runs_file):
        return []
    with open(runs_file) as handle:
        return [line.strip() for line in handle if line.strip()]


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__.strip().splitlines()[-1])
    design_json, source, runs_file, output = sys.argv[1:]
    with open(design_json) as handle:
        design = json.load(handle)

    # make's wildcard drops a missing file without a word, so stop here instead
    missing = []
    design = moved(design, source.rstrip("/"), missing)
    if missing:
        raise SystemExit(f"{output}: not in the patched copy: {' '.join(dict.fromkeys(missing))}")

    plusargs = design["bench"]["plusargs"]
    for run in extra_runs(runs_file):
        if run in plusargs:
            raise SystemExit(f"{runs_file}: '{run}' is listed twice, and its log would be overwritten")
        plusargs.append(run)

    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(output + ".next", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(output + ".next", output)


if __name__ == "__main__":
    main()
