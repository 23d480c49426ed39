#!/usr/bin/env python3
"""Reads a partial sign-off run's report.json: decks_verdict.py REPORT CHECK...

Prints each named check's status and items that did not pass, and fails unless every one passed.
"""

import json
import sys


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    try:
        report = json.load(open(sys.argv[1]))
    except (OSError, ValueError) as error:
        print(f"handoff-gds-decks: cannot read {sys.argv[1]}: {error}")
        return 1
    faults = 0
    for name in sys.argv[2:]:
        check = report.get("checks", {}).get(name)
        if check is None:
            print(f"FAULT {name}: not in the report")
            faults += 1
            continue
        items = check.get("items", [])
        missed = [item for item in items if item.get("status") != "pass"]
        print(f"{name}: {check.get('status')}, {len(items) - len(missed)} of {len(items)} items passed")
        for item in missed:
            print(f"FAULT {name} {item.get('name')}: {item.get('text')}")
        if check.get("status") != "pass":
            faults += 1
    print(f"handoff-gds-decks: {'PASS' if faults == 0 else 'FAIL'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
