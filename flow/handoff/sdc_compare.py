#!/usr/bin/env python3
"""Compares the hand-off SDC sessions with the flow's SDC sessions (sdc_check.tcl).

sdc_compare.py FOLDER MODE:CORNER...

FOLDER holds, for each mode, corner and kind (handoff, flow), the session log MODE_CORNER_KIND.log and its
unconstrained endpoints MODE_CORNER_KIND.unconstrained. A pair fails when the hand-off session warned of an
object it did not find, lacks its figures, leaves a clock ideal, leaves unconstrained an endpoint that the
flow's SDC constrains, or differs from the flow's worst setup or hold by more than 0.5 ps.
"""

import pathlib
import re
import sys

TOLERANCE_PS = 0.5
FIGURES = re.compile(r"^SDC-CHECK mode=(\S+) corner=(\S+) sdc=(\S+) setup=(\S+) hold=(\S+) clocks=(\d+) propagated=(\d+)$", re.M)


def session(folder, name):
    log = folder / f"{name}.log"
    ends = folder / f"{name}.unconstrained"
    for path in (log, ends):
        if not path.is_file():
            raise SystemExit(f"sdc-compare: {path} is missing")
    text = log.read_text(errors="replace")
    found = FIGURES.findall(text)
    if len(found) != 1:
        raise SystemExit(f"sdc-compare: {log} has {len(found)} figure lines, not 1")
    _, _, _, setup, hold, clocks, propagated = found[0]
    missing = [line for line in text.splitlines() if re.search(r"not found", line, re.I)]
    endpoints = set()
    for line in ends.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("Warning: There") or line.startswith("Unconstrained endpoints"):
            continue
        endpoints.add(line)
    return {"setup": float(setup), "hold": float(hold), "clocks": int(clocks), "propagated": int(propagated),
            "missing": missing, "endpoints": endpoints}


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    folder = pathlib.Path(sys.argv[1])
    faults = 0
    for pair in sys.argv[2:]:
        mode, corner = pair.split(":")
        ours = session(folder, f"{mode}_{corner}_handoff")
        flow = session(folder, f"{mode}_{corner}_flow")
        notes = []
        for line in ours["missing"][:5]:
            notes.append(f"object not found: {line.strip()}")
        if ours["missing"]:
            notes.append(f"{len(ours['missing'])} lines of objects not found")
        if ours["propagated"] != ours["clocks"] or ours["clocks"] != flow["clocks"]:
            notes.append(f"clocks {ours['clocks']} ({ours['propagated']} propagated) against the flow's {flow['clocks']}")
        lost = sorted(ours["endpoints"] - flow["endpoints"])
        for endpoint in lost[:5]:
            notes.append(f"unconstrained here, constrained by the flow's SDC: {endpoint}")
        if lost:
            notes.append(f"{len(lost)} endpoints unconstrained that the flow's SDC constrains")
        for side in ("setup", "hold"):
            if abs(ours[side] - flow[side]) > TOLERANCE_PS:
                notes.append(f"worst {side} {ours[side]:.4f} ps against the flow's {flow[side]:.4f} ps")
        print(f"{mode} {corner}: setup {ours['setup']:.4f} (flow {flow['setup']:.4f}) hold {ours['hold']:.4f} "
              f"(flow {flow['hold']:.4f}) ps; unconstrained {len(ours['endpoints'])} (flow {len(flow['endpoints'])}); "
              f"objects not found {len(ours['missing'])}")
        for note in notes:
            print(f"FAULT {mode} {corner}: {note}")
        faults += len(notes)
    print(f"handoff-sdc-check: {'PASS' if faults == 0 else 'FAIL'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
