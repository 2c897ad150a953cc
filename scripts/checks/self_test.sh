#!/bin/sh
# Project check self-test

cd "$(dirname "$0")/../.." || exit 2
out=${CHECKS_BUILD:-build/checks/self_test}
cases=tests/cases/checks
mkdir -p "$out"
count=0
wrong=0

# Run one case and compare its verdict and exit code with the expected one
expect() {
    wanted=$1
    name=$2
    shift 2
    count=$((count + 1))
    "$@" > "$out/$name.log" 2>&1
    code=$?
    verdict=$(grep '^check [a-z_]*: ' "$out/$name.log" | tail -1)
    case "$verdict" in
        *": PASS"*) got=PASS ;;
        *": FAIL"*) got=FAIL ;;
        *) got=none ;;
    esac
    if [ $code -eq 0 ]; then exited=PASS; else exited=FAIL; fi
    if [ "$got" = "$wanted" ] && [ "$exited" = "$wanted" ]; then
        echo "self_test: $name gave $wanted as expected"
    else
        echo "self_test: $name gave $got (exit $code), expected $wanted; see $out/$name.log"
        wrong=$((wrong + 1))
    fi
}

# Build the small databases
for name in utilization_good utilization_low slvt_part_30 slvt_part_40 slvt_top channels_good channels_wide channels_overlap; do
    if ! openroad -python -no_init -exit scripts/checks/make_test_db.py "$cases/$name.json" "$out/$name.odb" > "$out/make_$name.log" 2>&1; then
        echo "self_test: could not build $out/$name.odb; see $out/make_$name.log"
        wrong=$((wrong + 1))
    fi
done

# Flat timing and skew on the small hierarchy, without and with parasitics
flat="--part-netlist $cases/flat/ssb_part.v --no-parasitics --macro-lib build/kit/fakeram_256x64.lib"
expect PASS flat_good python3 scripts/checks/flat_timing.py --log-dir "$out/flat_good" --top-netlist $cases/flat/ssb_top.v --sdc $cases/flat/good.sdc $flat
expect FAIL flat_fast_clock python3 scripts/checks/flat_timing.py --log-dir "$out/flat_fast_clock" --top-netlist $cases/flat/ssb_top.v --sdc $cases/flat/fast_clock.sdc $flat
expect FAIL flat_unmatched python3 scripts/checks/flat_timing.py --log-dir "$out/flat_unmatched" --top-netlist $cases/flat/ssb_top.v --sdc $cases/flat/unmatched.sdc $flat
expect FAIL flat_wrong_port python3 scripts/checks/flat_timing.py --log-dir "$out/flat_wrong_port" --top-netlist $cases/flat/ssb_top.v --sdc $cases/flat/wrong_port.sdc $flat
expect PASS flat_partition_derate python3 scripts/checks/flat_timing.py --log-dir "$out/flat_partition_derate" --top-netlist $cases/flat/ssb_top.v --sdc $cases/flat/partition_derate.sdc $flat
expect FAIL flat_other_derate python3 scripts/checks/flat_timing.py --log-dir "$out/flat_other_derate" --top-netlist $cases/flat/ssb_top.v --sdc $cases/flat/other_derate.sdc $flat
expect FAIL flat_wrong_units python3 scripts/checks/flat_timing.py --log-dir "$out/flat_wrong_units" --top-netlist $cases/flat/ssb_top.v --sdc $cases/flat/good.sdc \
    --sdc-units "-time ns -capacitance fF" $flat
expect FAIL flat_no_netlist python3 scripts/checks/flat_timing.py --log-dir "$out/flat_no_netlist" --top-netlist $cases/flat/missing.v --sdc $cases/flat/good.sdc $flat
expect FAIL flat_no_spef python3 scripts/checks/flat_timing.py --log-dir "$out/flat_no_spef" --top-netlist $cases/flat/ssb_top.v --part-netlist $cases/flat/ssb_part.v \
    --sdc $cases/flat/good.sdc --top-spef $cases/flat/missing_{tag}.spef --part-spef $cases/flat/missing_{tag}.spef \
    --macro-lib build/kit/fakeram_256x64.lib
python3 $cases/flat/make_spef.py "$out/spef"
spef="--part-netlist $cases/flat/ssb_part.v --macro-lib build/kit/fakeram_256x64.lib --top-spef $out/spef/top_{tag}.spef"
expect PASS flat_parasitics python3 scripts/checks/flat_timing.py --log-dir "$out/flat_parasitics" --top-netlist $cases/flat/ssb_top.v --sdc $cases/flat/good.sdc \
    $spef --part-spef "$out/spef/part_{tag}.spef"
expect FAIL flat_stray_parasitics python3 scripts/checks/flat_timing.py --log-dir "$out/flat_stray_parasitics" --top-netlist $cases/flat/ssb_top.v --sdc $cases/flat/good.sdc \
    $spef --part-spef "$out/spef/stray_{tag}.spef"
expect FAIL flat_edge_unjoined python3 scripts/checks/flat_timing.py --log-dir "$out/flat_edge_unjoined" --top-netlist $cases/flat/ssb_top.v --sdc $cases/flat/good.sdc \
    $spef --part-spef "$out/spef/portless_{tag}.spef"
expect PASS skew_good python3 scripts/checks/clock_skew.py --log-dir "$out/skew_good" --top-netlist $cases/flat/ssb_top.v --sdc $cases/flat/good.sdc $flat
expect FAIL skew_late_partition python3 scripts/checks/clock_skew.py --log-dir "$out/skew_late_partition" --top-netlist $cases/flat/ssb_top_skewed.v --sdc $cases/flat/good.sdc $flat
expect FAIL skew_loaded_partition_clock python3 scripts/checks/clock_skew.py --log-dir "$out/skew_loaded_partition_clock" --top-netlist $cases/flat/ssb_top.v --sdc $cases/flat/good.sdc \
    $spef --part-spef "$out/spef/part_{tag}.spef"

# Utilization, channels and SLVT share on the small databases
expect PASS utilization_good python3 scripts/checks/utilization.py "$out/utilization_good.odb"
expect FAIL utilization_low python3 scripts/checks/utilization.py "$out/utilization_low.odb"
expect FAIL utilization_missing python3 scripts/checks/utilization.py "$out/missing.odb"
expect PASS channels_good python3 scripts/checks/channels.py "$out/channels_good.odb"
expect FAIL channels_wide python3 scripts/checks/channels.py "$out/channels_wide.odb"
expect FAIL channels_overlap python3 scripts/checks/channels.py "$out/channels_overlap.odb"
expect FAIL channels_not_a_top python3 scripts/checks/channels.py "$out/utilization_good.odb"
expect PASS slvt_24_pct python3 scripts/checks/slvt_share.py --top "$out/slvt_top.odb" --part "$out/slvt_part_30.odb"
expect FAIL slvt_32_pct python3 scripts/checks/slvt_share.py --top "$out/slvt_top.odb" --part "$out/slvt_part_40.odb"

# Resets used as data, on two small designs
expect FAIL reset_data_bad python3 scripts/checks/reset_data.py --top reset_data_bad --out "$out/reset_data_bad" \
    rtl/reset_sync.sv $cases/reset_data_bad.sv
expect PASS reset_data_good python3 scripts/checks/reset_data.py --top reset_data_good --out "$out/reset_data_good" \
    rtl/reset_sync.sv $cases/reset_data_good.sv

# Power and IR on the hand-made run folders
expect PASS power_good python3 scripts/checks/power_compare.py --virus $cases/power/virus --sustained $cases/power/sustained
expect FAIL power_swapped python3 scripts/checks/power_compare.py --virus $cases/power/sustained --sustained $cases/power/virus
expect FAIL power_broken python3 scripts/checks/power_compare.py --virus $cases/power/broken --sustained $cases/power/sustained
expect FAIL power_missing python3 scripts/checks/power_compare.py --virus $cases/power/virus --sustained $cases/power/missing
expect PASS ir_good python3 scripts/checks/ir_map.py --level ssb_part --run virus=$cases/ir/good --out-dir "$out/ir"
expect FAIL ir_high python3 scripts/checks/ir_map.py --level ssb_part --run virus=$cases/ir/good --run sustained=$cases/ir/high --out-dir "$out/ir"
expect FAIL ir_broken python3 scripts/checks/ir_map.py --level ssb_part --run virus=$cases/ir/broken --out-dir "$out/ir"
expect FAIL ir_missing python3 scripts/checks/ir_map.py --level ssb_part --run virus=$cases/ir/missing --out-dir "$out/ir"

# IR hot spots and the two levels added, on the same run folders
top_good="--top virus=$cases/ir/top_good --top sustained=$cases/ir/top_good"
expect PASS ir_budget_good python3 scripts/checks/ir_budget.py --part virus=$cases/ir/good --part sustained=$cases/ir/good $top_good
expect FAIL ir_budget_high python3 scripts/checks/ir_budget.py --part virus=$cases/ir/high $top_good
expect FAIL ir_budget_truncated python3 scripts/checks/ir_budget.py --part virus=$cases/ir/good --top virus=$cases/ir/top_truncated
expect FAIL ir_budget_no_top python3 scripts/checks/ir_budget.py --part virus=$cases/ir/good --top virus=$cases/ir/missing
expect FAIL ir_budget_no_banks python3 scripts/checks/ir_budget.py --part virus=$cases/ir/good --top virus=$cases/ir/good
expect FAIL ir_budget_broken python3 scripts/checks/ir_budget.py --part virus=$cases/ir/broken $top_good

echo "self_test: $count cases, $wrong wrong"
if [ $wrong -eq 0 ]; then
  echo "check self_test: PASS ($count cases)"
else
  echo "check self_test: FAIL ($wrong of $count cases wrong)"
  exit 1
fi
