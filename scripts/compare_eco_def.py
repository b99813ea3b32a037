#!/usr/bin/env python3
"""Compare an ECO's final DEF with the release DEF it started from.

Every component must be unchanged. Every net outside the ECO's own list must
keep its connections and its routing exactly. The ECO's nets are listed with
their pins gained and lost and their routing segments kept, split or added.
Exit 1 on any change outside the list.
"""

import argparse
import re
import sys


def read_def(path):
    sections = {"COMPONENTS": {}, "NETS": {}, "SPECIALNETS": {}, "PINS": {}}
    header = []
    section = None
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            words = text.split()
            if words and words[0] in sections and len(words) >= 2 and words[-1] == ";":
                section = words[0]
                continue
            if words[:1] == ["END"] and len(words) == 2 and words[1] in sections:
                section = None
                continue
            if section is None:
                if not text.startswith(("#", "DESIGN", "END DESIGN")):
                    header.append(text)
                continue
            if text.startswith("- "):
                name = words[1]
                lines = [text]
            else:
                lines.append(text)
            if text.endswith(";"):
                sections[section][name] = " ".join(lines)
    return header, sections


def split_net(text):
    head, _, routing = text.partition("+ ROUTED")
    pins = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    segments = {part.strip().rstrip(";").strip() for part in re.split(r"\bNEW\b", routing) if part.strip()}
    return pins, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("eco")
    parser.add_argument("--nets", required=True, help="the ECO's net list, one net a line with its kind")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    eco_nets = {}
    with open(args.nets) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2:
                eco_nets[fields[1]] = fields[0]

    release_header, release = read_def(args.release)
    eco_header, eco = read_def(args.eco)
    problems = []
    if release_header != eco_header:
        problems.append("the header (die, rows, tracks, vias) differs")
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        before, after = release[section], eco[section]
        changed = sorted(key for key in set(before) | set(after) if before.get(key) != after.get(key))
        if changed:
            problems.append(f"{len(changed)} of {section} differ, such as {changed[0]}")

    def plain(name):
        return name.replace("\\", "")

    report = []
    rerouted = 0
    for key in sorted(set(release["NETS"]) | set(eco["NETS"])):
        before, after = release["NETS"].get(key), eco["NETS"].get(key)
        if before == after:
            continue
        rerouted += 1
        name = plain(key)
        pins_before, segments_before = split_net(before or "")
        pins_after, segments_after = split_net(after or "")
        kind = eco_nets.get(name)
        line = (f"{kind or 'OUTSIDE':7s} {name:40s} pins -{len(pins_before - pins_after)} "
                f"+{len(pins_after - pins_before)}  segments kept {len(segments_before & segments_after)} "
                f"dropped or split {len(segments_before - segments_after)} added {len(segments_after - segments_before)}")
        report.append(line)
        if kind is None:
            problems.append(f"net {name} changed but is not an ECO net")
    missing = sorted(set(eco_nets) - {plain(key) for key in eco["NETS"]})
    if missing:
        problems.append(f"{len(missing)} ECO nets are not in the DEF, such as {missing[0]}")

    with open(args.report, "w") as handle:
        handle.write(f"components {len(eco['COMPONENTS'])}, nets {len(eco['NETS'])}, "
                     f"nets changed {rerouted} of {len(eco_nets)} ECO nets\n")
        handle.write("\n".join(report) + "\n")
        for problem in problems:
            handle.write(f"FAIL {problem}\n")
    print(f"compare_eco_def: {rerouted} nets changed, {len(eco_nets)} ECO nets, {len(problems)} problems")
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
