#!/usr/bin/env bash
# Full sign-off of every level
# Phases: part, top, checks, summary; with none, all four in turn. make runs
# the partition's phase beside the top's build, and the top's once the
# partition's has ended, since the top's levels check reads it.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff

# RECORD=1 writes the full runs' figures to runs/signoff.csv
record=()
[ "${RECORD:-0}" = 1 ] && record=(--record)

# Cores for each level's full run; the sustained run beside it takes few
part_jobs=${PART_JOBS:-6}
top_jobs=${TOP_JOBS:-12}
sustained_jobs=3

# Run one step and write its verdict to build/signoff/NAME.verdict
# Every step runs even after an earlier one has failed.
step() {
  local name=$1
  shift
  local log=build/signoff/$name.log
  rm -f build/signoff/$name.verdict
  "$@" > "$log" 2>&1
  local code=$?
  local verdict
  verdict=$(grep -E '^SIGNOFF [A-Z]+' "$log" | tail -n 1)
  if [ -z "$verdict" ]; then
    verdict=$([ $code -eq 0 ] && echo "PASS" || echo "FAIL (exit $code)")
  fi
  # A run of some checks alone ends PARTIAL, and passes when none of them failed
  case $verdict in
    *PARTIAL*) grep -q '^FAIL ' "$log" || [ $code -ne 0 ] && verdict="$verdict, with a failed check" ;;
  esac
  echo "$name: $verdict" > build/signoff/$name.verdict
  echo "=== $name"
  tail -n 5 "$log"
}

# A level's full run and its sustained-workload run side by side
level() {
  local name=$1 jobs=$2
  step $name signoff run signoff/$name.toml "${record[@]}" -j "$jobs" --out build/signoff/$name &
  step ${name}_sustained signoff run signoff/${name}_sustained.toml --only power,ir -j $sustained_jobs \
    --out build/signoff/${name}_sustained &
  wait
}

# Every verdict, and a failure if any step did not pass or did not run
summary() {
  local status=0
  echo "=== summary"
  for name in ssb_part ssb_top ssb_part_sustained ssb_top_sustained checks; do
    local file=build/signoff/$name.verdict
    if [ ! -f "$file" ]; then
      echo "$name: FAIL (no verdict)"
      status=1
      continue
    fi
    cat "$file"
    case $(cat "$file") in
      *"failed check"*) status=1 ;;
      *PASS*|*PARTIAL*) ;;
      *) status=1 ;;
    esac
  done
  return $status
}

phases=("$@")
[ ${#phases[@]} -gt 0 ] || phases=(part top checks summary)
status=0
for phase in "${phases[@]}"; do
  case $phase in
    part) level ssb_part "$part_jobs" ;;
    top) level ssb_top "$top_jobs" ;;
    checks) step checks scripts/checks/run_all.sh ;;
    summary) summary || status=1 ;;
    *) echo "signoff_all: no phase $phase" >&2; exit 2 ;;
  esac
done
exit $status
