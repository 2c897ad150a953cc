#!/usr/bin/env bash
# Full sign-off of every level
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff
results=()
status=0

# RECORD=1 writes the full runs' figures to runs/signoff.csv
record=()
[ "${RECORD:-0}" = 1 ] && record=(--record)

# Run one step and record its verdict
# Every step runs even after an earlier one has failed.
step() {
  local name=$1
  shift
  echo "=== $name"
  local log=build/signoff/$name.log
  "$@" > "$log" 2>&1
  local code=$?
  tail -n 5 "$log"
  local verdict
  verdict=$(grep -E '^SIGNOFF [A-Z]+' "$log" | tail -n 1)
  if [ -z "$verdict" ]; then
    verdict=$([ $code -eq 0 ] && echo "PASS" || echo "FAIL (exit $code)")
  fi
  # A run of some checks alone ends PARTIAL, and passes when none of them failed
  case $verdict in
    *PARTIAL*) grep -q '^FAIL ' "$log" || [ $code -ne 0 ] && verdict="$verdict, with a failed check" ;;
  esac
  results+=("$name: $verdict")
  case $verdict in
    *"failed check"*) status=1 ;;
    *PASS*|*PARTIAL*) ;;
    *) status=1 ;;
  esac
}

step ssb_part signoff run signoff/ssb_part.toml "${record[@]}" --out build/signoff/ssb_part
step ssb_top signoff run signoff/ssb_top.toml "${record[@]}" --out build/signoff/ssb_top
step ssb_part_sustained signoff run signoff/ssb_part_sustained.toml --only power,ir --out build/signoff/ssb_part_sustained
step ssb_top_sustained signoff run signoff/ssb_top_sustained.toml --only power,ir --out build/signoff/ssb_top_sustained
step checks scripts/checks/run_all.sh

echo "=== summary"
printf '%s\n' "${results[@]}"
exit $status
