#!/usr/bin/env python3
"""Copy the routed NETS entries of the listed nets from one DEF into another,
and append the wires of branch nets to the nets that they join."""

import argparse
import re
import sys


def net_entries(text):
    """Entries of the NETS section by name, with their span in the text."""
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        raise ValueError("no NETS section")
    entries = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?;)[ \t]*$", text[start.end():end.start()], re.M | re.S):
        entries[match.group(1)] = (start.end() + match.start(), start.end() + match.end(), match.group(0))
    return entries


def connections(entry):
    head = entry.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--into", required=True, help="DEF whose entries are replaced")
    parser.add_argument("--routed", required=True, help="DEF that holds the routed entries")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--branches", help="file with a net and its branch net a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.split()[0] for line in open(args.nets) if line.strip()]
    branches = [line.split()[:2] for line in open(args.branches) if line.strip()] if args.branches else []
    into = open(args.into).read()
    target = net_entries(into)
    routed = net_entries(open(args.routed).read())

    failures = []
    replacements = []
    for name in names:
        if name not in target or name not in routed:
            failures.append(f"{name}: missing from {'--into' if name not in target else '--routed'}")
            continue
        begin, end, old = target[name]
        new = routed[name][2]
        if connections(old) != connections(new):
            failures.append(f"{name}: pins differ between the two DEFs")
        elif "+ ROUTED" not in new:
            failures.append(f"{name}: no routing in --routed")
        replacements.append((begin, end, new))
    for name, branch in branches:
        if name not in target or branch not in routed:
            failures.append(f"{name}: net or its branch {branch} missing")
            continue
        begin, end, old = target[name]
        wiring = routed[branch][2].split("+ ROUTED", 1)
        if len(wiring) != 2 or "+ ROUTED" not in old:
            failures.append(f"{name}: no routing in the net or in its branch")
            continue
        branch_wires = "NEW" + wiring[1].rstrip().rstrip(";").rstrip()
        replacements.append((begin, end, old.rstrip().rstrip(";").rstrip() + "\n      " + branch_wires + " ;"))
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)

    for begin, end, new in sorted(replacements, reverse=True):
        into = into[:begin] + new + into[end:]
    open(args.out, "w").write(into)
    print(f"spliced {len(replacements) - len(branches)} nets and {len(branches)} branches into {args.out}")


if __name__ == "__main__":
    main()
