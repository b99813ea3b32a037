#!/usr/bin/env python3
"""Write the design description of each speed grade of Aloe-DMS but the first.

The 126 MHz grade is described by design.json. Every other grade has the same
RTL, bench and macros, and differs only in the pixel clock's period, which the
grade's limits file (signoff/GRADE.limits.toml, the specification's targets)
gives. This script writes designs/GRADE.json from design.json with that period,
so that the period is written by hand in one place only.

Run from the repository root:  python3 scripts/grade_design.py
With --check the files are compared with what the script would write, and the
script fails if they differ or a limits file has no pixel clock period.
"""
import json
import sys
import tomllib

GRADES = ("aloe_dms_151mhz",)


def period(limits_file):
    with open(limits_file, "rb") as handle:
        limits = tomllib.load(handle)
    periods = [clock["period_ns"] for clock in limits.get("timing", {}).get("clock", [])
               if clock.get("name") == "pix_clk" and "func" in clock.get("modes", ["func"])]
    if len(periods) != 1:
        raise SystemExit(f"{limits_file}: expected one pix_clk period in func, found {len(periods)}")
    return periods[0]


def grade_text(base, grade):
    """design.json's text with the pix_clk line's period and target replaced."""
    value = period(f"signoff/{grade}.limits.toml")
    lines = base.splitlines(keepends=True)
    found = [index for index, line in enumerate(lines) if '"port": "pix_clk"' in line]
    if len(found) != 1:
        raise SystemExit("design.json: expected one line with the pix_clk clock")
    line = lines[found[0]]
    entry = json.loads(line.strip().rstrip(","))
    entry["period_ns"] = value
    entry["target_ns"] = value
    indent = line[:len(line) - len(line.lstrip())]
    comma = "," if line.rstrip().endswith(",") else ""
    lines[found[0]] = indent + json.dumps(entry) + comma + "\n"
    text = "".join(lines)
    json.loads(text)
    return text


def main():
    check = "--check" in sys.argv[1:]
    with open("design.json") as handle:
        base = handle.read()
    if period("signoff/aloe_dms.limits.toml") != [c for c in json.loads(base)["clocks"]
                                                   if c["port"] == "pix_clk"][0]["period_ns"]:
        raise SystemExit("design.json: the pix_clk period differs from signoff/aloe_dms.limits.toml")
    failed = False
    for grade in GRADES:
        path = f"designs/{grade}.json"
        text = grade_text(base, grade)
        if check:
            try:
                with open(path) as handle:
                    same = handle.read() == text
            except FileNotFoundError:
                same = False
            print(f"{path}: {'same' if same else 'DIFFERS from its generator'}")
            failed |= not same
        else:
            with open(path, "w") as handle:
                handle.write(text)
            print(f"wrote {path}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
