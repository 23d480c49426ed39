#!/bin/bash
# Runs one flow stage when the content of its inputs changed: stage.sh NAME PREVIOUS INPUT... -- TARGET...
# With FLOW_DRY_RUN=1 it runs nothing and prints whether the stage would run; the chain of hashes is then
# kept in stamps.dry, so that a stage after one that would run is shown to run too.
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

: "${FLOW_ROOT:?FLOW_ROOT must name the project root}"
stamps=$FLOW_WORK/stamps
mkdir -p "$stamps"
dry=$FLOW_WORK/stamps.dry
previous_stamps=$stamps
if [ "${FLOW_DRY_RUN:-0}" = 1 ]; then
  mkdir -p "$dry"
  previous_stamps=$dry
fi

# The stamp is a hash over the previous stage's stamp and every input's content, so a fresh checkout
# with new file dates reruns nothing. Input names are relative to the project's root, and the root's
# absolute path is taken out of the overrides (the ECO stages name their script by it), so a checkout at
# another path reruns nothing either.
hash=$(
  {
    if [ -n "$previous" ]; then
      cat "$previous_stamps/$previous.hash"
    fi
    for file in "${inputs[@]}"; do
      printf '%s\n' "$file"
      cat "$file"
    done
    overrides_text=${FLOW_OVERRIDES:-}
    printf '%s\n' "${targets[@]}" "$FLOW_DONT_USE" "${overrides_text//"$FLOW_ROOT"/.}"
  } | sha256sum | cut -d' ' -f1
)

if [ "${FLOW_DRY_RUN:-0}" = 1 ]; then
  if [ -f "$stamps/$name.hash" ] && [ "$(cat "$stamps/$name.hash")" = "$hash" ]; then
    echo "$name: up to date, would not run"
  else
    echo "$name: would run"
  fi
  echo "$hash" > "$dry/$name.hash"
  exit 0
fi

if [ -f "$stamps/$name.hash" ] && [ "$(cat "$stamps/$name.hash")" = "$hash" ]; then
  echo "$name is up to date"
  exit 0
fi

rm -f "$stamps/$name.hash"
start=$(date +%s)
echo "== stage $name: started $(date -u +%FT%TZ)"
for target in "${targets[@]}"; do
  overrides=()
  if [ -n "${FLOW_OVERRIDES:-}" ]; then
    overrides=("$FLOW_OVERRIDES")
  fi
  TMPDIR=/tmp make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$FLOW_CONFIG" \
    WORK_HOME="$FLOW_WORK" NUM_CORES="$FLOW_CORES" DONT_USE_CELLS="$FLOW_DONT_USE" "${overrides[@]}" "$target"
done
echo "$hash" > "$stamps/$name.hash"
echo "== stage $name: done in $(( $(date +%s) - start )) s"
