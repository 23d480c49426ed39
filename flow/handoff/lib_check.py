"""Check of the hand-off Liberty models: python3 lib_check.py HANDOFF_DIR"""

import re
import subprocess
import sys
from pathlib import Path

directory = Path(sys.argv[1])
corners = ["ss", "tt", "ff"]
models = {mode: {corner: directory / f"lundy_btr{'' if mode == 'func' else '_shift'}_{corner}.lib" for corner in corners}
          for mode in ["func", "shift"]}
faults = []

# Every model must parse in OpenSTA
paths = [path for corners_of_mode in models.values() for path in corners_of_mode.values()]
missing = [str(path) for path in paths if not path.is_file() or path.stat().st_size == 0]
if missing:
    print(f"handoff-lib-check: FAIL: missing {missing}")
    sys.exit(1)
script = "".join(f"read_liberty {path}\n" for path in paths) + "exit\n"
result = subprocess.run(["sta", "-no_init", "-no_splash"], input=script, capture_output=True, text=True)
if result.returncode != 0 or "Error" in result.stdout + result.stderr:
    print(result.stdout + result.stderr)
    faults.append("OpenSTA could not read every model")


def arcs(path):
    """{pin: [(related pin, timing type, first value of its first table)]}"""
    found = {}
    text = path.read_text()
    for pin_match in re.finditer(r'pin\("([^"]+)"\) \{', text):
        pin = pin_match.group(1)
        end = text.find('\n    pin(', pin_match.end())
        body = text[pin_match.end():end if end > 0 else len(text)]
        for arc in re.finditer(r'related_pin : "([^"]+)";\s*timing_type : (\w+);.*?values\("([-\d.]+)', body, re.S):
            found.setdefault(pin, []).append((arc.group(1), arc.group(2), float(arc.group(3))))
    return found


# Arcs by port group and related clock
def group(pin):
    return re.sub(r"\[\d+\]$", "", pin)


for mode, paths_of_mode in models.items():
    tables = {corner: arcs(path) for corner, path in paths_of_mode.items()}
    summary = {}
    for pin, pin_arcs in tables["ss"].items():
        for related, kind, _ in pin_arcs:
            summary.setdefault((group(pin), related), set()).add(kind)
    print(f"{mode}: pins with arcs at ss, tt, ff: {', '.join(str(len(tables[corner])) for corner in corners)}")
    for (name, related), kinds in sorted(summary.items()):
        print(f"  {name:18} {related:10} {' '.join(sorted(kinds))}")
    for corner in corners[1:]:
        if set(tables[corner]) != set(tables["ss"]):
            faults.append(f"{mode}: the pins with arcs differ between ss and {corner}")

    # A clock-to-output at FF that equals SS's shows corners mixed in one session
    for pin, pin_arcs in tables["ss"].items():
        for index, (related, kind, slow) in enumerate(pin_arcs):
            if kind not in ("rising_edge", "falling_edge"):
                continue
            try:
                fast = tables["ff"][pin][index][2]
                typical = tables["tt"][pin][index][2]
            except (KeyError, IndexError):
                continue
            if not fast < typical < slow:
                faults.append(f"{mode} {pin}: clock-to-output ss {slow}, tt {typical}, ff {fast} are not in order")

for fault in faults:
    print(f"FAULT {fault}")
print(f"handoff-lib-check: {'FAIL' if faults else 'PASS'}")
sys.exit(1 if faults else 0)
