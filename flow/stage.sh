#!/bin/bash
# Runs one flow stage when the content of its inputs changed: stage.sh NAME PREVIOUS INPUT... -- TARGET...
set -euo pipefail

name=$1
previous=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift
targets=("$@")

stamps=$FLOW_WORK/stamps
mkdir -p "$stamps"

# The stamp is a hash over the previous stage's stamp and every input's content, so a fresh checkout
# with new file dates reruns nothing.
hash=$(
  {
    if [ -n "$previous" ]; then
      cat "$stamps/$previous.hash"
    fi
    for file in "${inputs[@]}"; do
      printf '%s\n' "$file"
      cat "$file"
    done
    printf '%s\n' "${targets[@]}" "$FLOW_DONT_USE" "${FLOW_OVERRIDES:-}"
  } | sha256sum | cut -d' ' -f1
)

if [ -f "$stamps/$name.hash" ] && [ "$(cat "$stamps/$name.hash")" = "$hash" ]; then
  echo "$name is up to date"
  exit 0
fi

rm -f "$stamps/$name.hash"
for target in "${targets[@]}"; do
  overrides=()
  if [ -n "${FLOW_OVERRIDES:-}" ]; then
    overrides=("$FLOW_OVERRIDES")
  fi
  TMPDIR=/tmp make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$FLOW_CONFIG" \
    WORK_HOME="$FLOW_WORK" NUM_CORES="$FLOW_CORES" DONT_USE_CELLS="$FLOW_DONT_USE" "${overrides[@]}" "$target"
done
echo "$hash" > "$stamps/$name.hash"
