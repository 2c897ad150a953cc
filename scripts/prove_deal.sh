#!/usr/bin/env bash
# Prove that the current deal drives the same outputs as the frozen one
# The holding register now loads on every cycle with room, not only when a
# row lands. Under the read channel's rule (a row lands only with room),
# Yosys proves by induction that every output of rtl/deal.sv equals that of
# the deal frozen at commit 7edd31a (tests/cases/deal_proof), in every cycle
# from any start. The self-test then breaks the current deal, its holding
# register loading on every cycle, and requires the proof to fail.
set -u
cd "$(dirname "$0")/.."
work=build/prove_deal
mkdir -p $work
cases=tests/cases/deal_proof

# Prove one deal module against the frozen one; 0 when proven
prove() {
  local module=$1 rtl=$2 log=$3
  yosys -q -l "$log" -p "
    read_slang $cases/deal_frozen.sv $rtl $cases/wrap.sv -D MODULE=$module --top wrap_frozen --top wrap_current
    proc
    opt_clean
    async2sync
    miter -equiv -flatten -make_outputs -ignore_gold_x wrap_frozen wrap_current miter
    hierarchy -top miter
    flatten
    opt -fast
    sat -verify -tempinduct -prove trigger 0 -seq 1 -maxsteps 8 -set-init-undef -set-def-inputs miter" > /dev/null 2>&1
}

status=0
if prove deal rtl/deal.sv $work/proof.log && grep -q "Induction step proven: SUCCESS" $work/proof.log; then
  echo "PASS deal: outputs equal the frozen deal's, $(grep -o 'induction with length [0-9]*' $work/proof.log | tail -n 1)"
else
  echo "FAIL deal: the proof did not succeed ($work/proof.log)"
  status=1
fi

# Self-test: a deal whose holding register loads on every cycle
sed 's/^module deal (/module deal_broken (/; s/if (row_room) begin/if (1'"'"'b1) begin/' rtl/deal.sv > $work/deal_broken.sv
if ! grep -q "if (1'b1) begin" $work/deal_broken.sv; then
  echo "FAIL self-test: could not break the deal's holding register"
  status=1
elif prove deal_broken $work/deal_broken.sv $work/self_test.log; then
  echo "FAIL self-test: the proof passed on a deal that loads on every cycle"
  status=1
elif grep -q "proof did fail" $work/self_test.log; then
  echo "PASS self-test: the proof fails on a deal that loads on every cycle"
else
  echo "FAIL self-test: the proof of the broken deal stopped without a verdict ($work/self_test.log)"
  status=1
fi
exit $status
