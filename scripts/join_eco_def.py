#!/usr/bin/env python3
"""Join the ECO's routed branches into the release DEF.

New nets come from the branch DEF whole. A net that lost a pin takes the
branch DEF's entry, routed anew. A tapped net keeps its release entry and
gains its new pins and the branch that joins them to its old pin.
Every other line of the release DEF is kept as it is.
"""

import argparse
import re
import sys


def net_entries(lines):
    """Name -> (first line index, last line index) within the NETS section."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        text = line.strip()
        if re.match(r"NETS \d+ ;", text):
            inside = True
            continue
        if text == "END NETS":
            break
        if not inside:
            continue
        if text.startswith("- "):
            start = index
            name = text.split()[1]
        if text.endswith(";") and start is not None:
            entries[name] = (start, index)
            start = None
    return entries


def pins_of(head):
    return re.findall(r"\(\s*\S+\s+\S+\s*\)", head.split("+", 1)[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("branches")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--join", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    kinds = {}
    with open(args.nets) as handle:
        for line in handle:
            kind, name = line.split()
            kinds[name] = kind
    joins = {}
    with open(args.join) as handle:
        for line in handle:
            name, instance, pin, _ = line.split()
            joins[name] = (instance, pin)

    release = open(args.release).read().split("\n")
    branches = open(args.branches).read().split("\n")
    release_entries = net_entries(release)
    branch_entries = net_entries(branches)

    def escaped(name):
        return re.sub(r"([\[\]])", r"\\\1", name)

    replacement = {}
    appended = []
    for name, kind in sorted(kinds.items()):
        key = escaped(name)
        if key not in branch_entries:
            sys.exit(f"join_eco_def: {name} is not in {args.branches}")
        first, last = branch_entries[key]
        branch = branches[first:last + 1]
        if kind == "new":
            if key in release_entries:
                sys.exit(f"join_eco_def: the new net {name} is already in the release")
            appended.extend(branch)
            continue
        if key not in release_entries:
            sys.exit(f"join_eco_def: {name} is not in the release")
        if kind == "cut":
            replacement[key] = branch
            continue
        # tapped: the release entry, its new pins, and the branch's wire
        first, last = release_entries[key]
        entry = release[first:last + 1]
        routed = next((index for index, line in enumerate(branch) if line.strip().startswith("+ ROUTED")), None)
        if routed is None:
            sys.exit(f"join_eco_def: the branch of {name} has no wire")
        instance, pin = joins[name]
        joined_pin = f"( {escaped(instance)} {pin} )"
        old_pins = pins_of(" ".join(entry))
        new_pins = [text for text in pins_of(" ".join(branch[:routed]))
                    if re.sub(r"\s+", " ", text) != joined_pin and text not in old_pins]
        if not new_pins:
            sys.exit(f"join_eco_def: {name} gains no pin")
        head = entry[0]
        marker = f"- {key} "
        if not head.lstrip().startswith(marker):
            sys.exit(f"join_eco_def: cannot read the entry of {name}")
        entry[0] = head.replace(marker, marker + " ".join(new_pins) + " ", 1)
        if not entry[-1].rstrip().endswith(";"):
            sys.exit(f"join_eco_def: the entry of {name} does not end")
        entry[-1] = entry[-1].rstrip()[:-1].rstrip()
        old_segments = {re.sub(r"^(\+ ROUTED|NEW)\s+", "", line.strip().rstrip(";").strip())
                        for line in entry}
        for line in branch[routed:]:
            text = line.strip().rstrip(";").strip()
            if not text:
                continue
            text = re.sub(r"^\+ ROUTED\s+", "", text)
            text = re.sub(r"^NEW\s+", "", text)
            # the old via that the branch lands on is in the release entry
            if text in old_segments:
                continue
            entry.append(f"      NEW {text}")
        entry[-1] += " ;"
        replacement[key] = entry

    output = []
    skip_until = -1
    starts = {first: (key, last) for key, (first, last) in release_entries.items()}
    end_nets = None
    for index, line in enumerate(release):
        if index <= skip_until:
            continue
        match = re.match(r"NETS (\d+) ;", line.strip())
        if match:
            line = line.replace(match.group(0), f"NETS {int(match.group(1)) + len([k for k in kinds.values() if k == 'new'])} ;")
        if line.strip() == "END NETS":
            output.extend(appended)
            end_nets = index
        if index in starts:
            key, last = starts[index]
            if key in replacement:
                output.extend(replacement[key])
                skip_until = last
                continue
        output.append(line)
    if end_nets is None:
        sys.exit("join_eco_def: no NETS section")
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"join_eco_def: {len(kinds)} eco nets joined into {args.output}")


if __name__ == "__main__":
    main()
