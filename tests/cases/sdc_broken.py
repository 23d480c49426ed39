#!/usr/bin/env python3
"""Writes a broken copy of the hand-off functional SDC for make handoff-sdc-check-broken.

sdc_broken.py IN OUT

The copy loses every set_output_delay on the read-port outputs (rd_*), so that those endpoints are left
unconstrained, and gains a load on a port that the netlist lacks. It fails if there was nothing to drop.
"""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().splitlines()
    kept = [line for line in lines if not (line.startswith("set_output_delay") and re.search(r"\brd_", line))]
    dropped = len(lines) - len(kept)
    if dropped == 0:
        raise SystemExit(f"sdc_broken: {source} has no set_output_delay on rd_* to drop")
    kept.append("set_load -pin_load 1.0 [get_ports {no_such_port}]")
    open(target, "w").write("\n".join(kept) + "\n")
    print(f"sdc_broken: dropped {dropped} output delays on rd_*, added a load on no_such_port")


if __name__ == "__main__":
    main()
