#!/usr/bin/env bash
# Project checks on the signed-off levels
set -u
cd "$(dirname "$0")/../.."
out=build/signoff
status=0
verdicts=()

# Run one check and keep its verdict line
check() {
  local name=$1
  shift
  echo "=== $name"
  local log=$out/check_$name.log
  "$@" > "$log" 2>&1
  local code=$?
  tail -n 3 "$log"
  local verdict
  verdict=$(grep -E '^check [a-z_]+: (PASS|FAIL)|^(PASS|FAIL) ' "$log" | tail -n 1)
  [ -n "$verdict" ] || verdict="check $name: FAIL (no verdict, exit $code)"
  [ $code -eq 0 ] || case $verdict in *PASS*) verdict="check $name: FAIL (exit $code)" ;; esac
  verdicts+=("$verdict")
  case $verdict in *PASS*) ;; *) status=1 ;; esac
}

mkdir -p $out
spefs=(--top-netlist $out/ssb_top/layout/final.v --part-netlist $out/ssb_part/layout/final.v
       --top-spef "$out/ssb_top/parasitics/{tag}.spef" --part-spef "$out/ssb_part/parasitics/{tag}.spef"
       --sdc "$out/ssb_top/timing/func/{tag}/effective.sdc" --sdc-units "-time ns -capacitance fF")

check self_test scripts/checks/self_test.sh
check flat_timing python3 scripts/checks/flat_timing.py "${spefs[@]}"
check clock_skew python3 scripts/checks/clock_skew.py "${spefs[@]}"
check utilization python3 scripts/checks/utilization.py build/ssb_part/final.odb
check channels python3 scripts/checks/channels.py build/ssb_top/final.odb
check slvt_share python3 scripts/checks/slvt_share.py --top build/ssb_top/final.odb --part build/ssb_part/final.odb
check part_power python3 scripts/checks/power_compare.py --virus $out/ssb_part --sustained $out/ssb_part_sustained
check top_power python3 scripts/checks/power_compare.py --virus $out/ssb_top --sustained $out/ssb_top_sustained
check part_ir_maps python3 scripts/checks/ir_map.py --level ssb_part --run virus=$out/ssb_part --run sustained=$out/ssb_part_sustained
check top_ir_maps python3 scripts/checks/ir_map.py --level ssb_top --run virus=$out/ssb_top --run sustained=$out/ssb_top_sustained
check ir_budget python3 scripts/checks/ir_budget.py --part virus=$out/ssb_part --part sustained=$out/ssb_part_sustained \
  --top virus=$out/ssb_top --top sustained=$out/ssb_top_sustained
check scan_flush_part python3 scripts/scan_flush.py ssb_part --self-test
check scan_flush_top python3 scripts/scan_flush.py ssb_top
check final_netlist_part python3 scripts/final_netlist_record.py $out/ssb_part
check final_netlist_top python3 scripts/final_netlist_record.py $out/ssb_top

echo "=== checks"
printf '%s\n' "${verdicts[@]}"
failed=$(printf '%s\n' "${verdicts[@]}" | grep -vc PASS)
echo "checks: $((${#verdicts[@]} - failed)) passed, $failed failed"
exit $status
