#!/usr/bin/env python3
"""Worst slack on the hand-off views against sign-off's: timing_compare.py REPORT_JSON SDC_CHECK_FOLDER MODE...

The hand-off figures are those of the flow's SDC in the read-back sessions (sdc_check.sh: sta on the hand-off
netlist, the corner's Liberty and the hand-off SPEF). Sign-off's are the figures setup_slack_MODE_CORNER_ns and
hold_slack_MODE_CORNER_ns of its report. Differences over 2 ps are marked for the record to explain.
"""

import json
import pathlib
import re
import sys

MARK_PS = 2.0
FIGURES = re.compile(r"^SDC-CHECK mode=(\S+) corner=(\S+) sdc=flow setup=(\S+) hold=(\S+) ", re.M)


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    report = json.load(open(sys.argv[1]))
    figures = report.get("figures", {})
    folder = pathlib.Path(sys.argv[2])
    rows = 0
    print(f"{'mode':<8} {'corner':<6} {'check':<6} {'sign-off ps':>12} {'hand-off ps':>12} {'difference':>11}")
    for mode in sys.argv[3:]:
        for corner in ("ss", "tt", "ff"):
            log = folder / f"{mode}_{corner}_flow.log"
            if not log.is_file():
                raise SystemExit(f"timing-compare: {log} is missing")
            found = FIGURES.findall(log.read_text(errors="replace"))
            if len(found) != 1:
                raise SystemExit(f"timing-compare: {log} has {len(found)} figure lines, not 1")
            ours = {"setup": float(found[0][2]), "hold": float(found[0][3])}
            for side in ("setup", "hold"):
                name = f"{side}_slack_{mode}_{corner.upper()}_ns"
                if name not in figures:
                    raise SystemExit(f"timing-compare: the sign-off report has no figure {name}")
                theirs = figures[name] * 1000
                difference = ours[side] - theirs
                mark = "  over 2 ps" if abs(difference) > MARK_PS else ""
                print(f"{mode:<8} {corner.upper():<6} {side:<6} {theirs:>12.2f} {ours[side]:>12.2f} {difference:>+11.2f}{mark}")
                rows += 1
    print(f"timing-compare: {rows} figures compared")


if __name__ == "__main__":
    main()
