#!/usr/bin/env python3
"""Writes a broken copy of the hand-off SPEF for make handoff-spef-check-broken.

spef_broken.py IN OUT

The copy renames the first net of the name map (or, without a map, of the first *D_NET) to a name that
the netlist lacks, so the read-back must report one name not found. It fails if it finds no net to rename.
"""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    head, mark, rest = text.partition("*D_NET")
    if not mark:
        raise SystemExit(f"spef_broken: {source} has no *D_NET")
    if "*NAME_MAP" in head:
        # The first map entry whose name is a net's: the first *D_NET's index
        index = re.match(r"\s*(\*\d+)", rest)
        if not index:
            raise SystemExit("spef_broken: the first *D_NET has no mapped name")
        pattern = re.compile(rf"^({re.escape(index.group(1))}) (\S+)$", re.M)
        head, count = pattern.subn(lambda match: f"{match.group(1)} {match.group(2)}_not_in_netlist", head, count=1)
    else:
        rest, count = re.subn(r"^(\s*)(\S+)", lambda match: f"{match.group(1)}{match.group(2)}_not_in_netlist", rest, count=1)
    if count != 1:
        raise SystemExit(f"spef_broken: no net renamed in {source}")
    open(target, "w").write(head + mark + rest)
    print("spef_broken: renamed the first net of the first *D_NET")


if __name__ == "__main__":
    main()
