#!/bin/bash
# Reads the hand-off SDCs back: sdc_check.sh SDC_FOLDER OUT_FOLDER MODE:CORNER...
# For each mode and corner, one fresh sta session with the corner's hand-off SDC (SDC_FOLDER/lundy_btr_MODE_CORNER.sdc) and
# one with the flow's SDC (constraints/lundy_btr_MODE.sdc), both on the hand-off netlist, the corner's
# Liberty (HANDOFF_LIBS_SS, HANDOFF_LIBS_FF, HANDOFF_LIBS_TT) and the hand-off SPEF (HANDOFF_SPEF). Four
# sessions run at a time. sdc_compare.py then judges each pair; the script fails with it.
set -euo pipefail

sdc_folder=$1
out=$2
shift 2
pairs=("$@")
: "${HANDOFF_NETLIST:?}" "${HANDOFF_SPEF:?}"
here=$(dirname "$0")

rm -rf "$out"
mkdir -p "$out"

jobs=()
for pair in "${pairs[@]}"; do
  mode=${pair%%:*}
  corner=${pair##*:}
  libs_name=HANDOFF_LIBS_${corner^^}
  libs=${!libs_name:?no Liberty list for $corner}
  for kind in handoff flow; do
    if [ "$kind" = handoff ]; then
      sdc=$sdc_folder/lundy_btr_${mode}_$corner.sdc
    else
      sdc=constraints/lundy_btr_$mode.sdc
    fi
    if [ ! -s "$sdc" ]; then
      echo "handoff-sdc-check: $sdc is missing or empty" >&2
      exit 1
    fi
    jobs+=("$mode $corner $kind $sdc $libs_name")
  done
done

run_one() {
  local mode=$1 corner=$2 kind=$3 sdc=$4 libs_name=$5
  local name=${mode}_${corner}_${kind}
  HANDOFF_LIBS="${!libs_name}" HANDOFF_SDC="$sdc" HANDOFF_SDC_KIND=$kind HANDOFF_MODE=$mode \
    HANDOFF_CORNER=$corner HANDOFF_OUT="$out/$name.unconstrained" \
    timeout 1800 sta -no_init -no_splash -threads 2 -exit "$here/sdc_check.tcl" > "$out/$name.log" 2>&1 || \
    echo "session $name exited with $?" >> "$out/$name.log"
}
export -f run_one
export HANDOFF_LIBS_SS HANDOFF_LIBS_TT HANDOFF_LIBS_FF HANDOFF_NETLIST HANDOFF_SPEF here out

printf '%s\n' "${jobs[@]}" | xargs -P 4 -L 1 bash -c 'run_one "$@"' _
python3 "$here/sdc_compare.py" "$out" "${pairs[@]}"
