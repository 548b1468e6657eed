#!/usr/bin/env bash
# Response valid outputs from power-up, from random start states
# The bench's power_up test runs on the RTL from SEEDS random start states of every register, which
# the plain bench, starting from zeros, cannot give. With --bad the power-up gate of the valid outputs
# is taken out of a copy of the RTL, and at least one start state must then fail.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
threads=${THREADS:-4}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
verilog=$flow_home/platforms/asap7/verilog
seeds=${SEEDS:-64}

variant=good
case "${1:-}" in
  "") ;;
  --bad) variant=bad ;;
  *)
    echo "usage: $0 [--bad]" >&2
    exit 2
    ;;
esac
out=$build/power_up/$variant

fail() {
  echo "power-up: FAIL $*"
  exit 1
}

# Check the tools
for tool in verilator make jq perl timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

rm -rf "$out"
mkdir -p "$out/models" || fail "cannot create $out"
cp -r rtl "$out/rtl" || fail "cannot copy rtl to $out"

# Take the power-up gate off the response valid outputs in the bad case
if [[ $variant == bad ]]; then
  perl -pi -e 's/^(  assign axi_[br]valid = [br]valid && port_live) && response_open;/$1;/' "$out/rtl/axi_regs.sv"
  changed=$(diff rtl/axi_regs.sv "$out/rtl/axi_regs.sv" | grep -c '^<')
  ((changed == 2)) || fail "bad case: the power-up gate of the valid outputs was not removed"
  echo "power-up: bad case, the valid outputs in $out/rtl/axi_regs.sv have no power-up gate"
fi

# Copy the SRAM models
# The kit's models write the OR of the old and new word, so the copies write the new word only.
# Their specify blocks are dropped, because the run has no delays.
for macro in fakeram_256x128 fakeram_256x64; do
  [[ -f $verilog/$macro.v ]] || fail "missing $verilog/$macro.v"
  perl -0777 -pe 's/mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);/mem[addr_in] <= wd_in;/; s/\n\s*specify\n.*?endspecify\n/\n/s' \
    "$verilog/$macro.v" > "$out/models/$macro.v"
  grep -q specify "$out/models/$macro.v" && fail "specify block left in $macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$out/models/$macro.v" || fail "write statement not found in $macro.v"
done

# Write the clock gate model
# The kit's model drives its delayed_ nets only from timing checks, which Verilator does not run.
cat > "$out/models/clock_gate_cell.sv" << 'MODEL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

# Read the file lists
mapfile -t rtl_files < <(jq -r '.files[]' design.json)
mapfile -t bench_files < <(jq -r '.bench.files[]' design.json)
top=$(jq -r '.bench.top' design.json)
((${#rtl_files[@]} > 0 && ${#bench_files[@]} > 0)) || fail "no RTL or bench files in design.json"
[[ -n $top && $top != null ]] || fail "no bench top in design.json"
for file in "${rtl_files[@]}"; do
  [[ $file == rtl/* && -f $out/$file ]] || fail "$file is not in the RTL copy"
done

# Compile with every register's start value drawn at run time
echo "power-up: compiling ${#rtl_files[@]} RTL and ${#bench_files[@]} bench files with Verilator"
started=$SECONDS
timeout 900 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --output-groups "$threads" --output-split-cfuncs 1000 \
  --cc --main --exe --prefix Vbench --top-module "$top" -o bench --Mdir "$out/obj" \
  -I"$out/rtl" -Itb "$out/models/fakeram_256x128.v" "$out/models/fakeram_256x64.v" \
  "$out/models/clock_gate_cell.sv" "${rtl_files[@]/#/$out/}" "${bench_files[@]}" > "$out/verilate.log" 2>&1
status=$?
((status == 0)) || { grep -m 20 "%Error" "$out/verilate.log"; fail "Verilator ended with status $status, see $out/verilate.log"; }
# The model is built without C++ optimization, as for the bench at three lanes, because the runs are short.
timeout 1200 make -s -C "$out/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1 > "$out/compile.log" 2>&1
status=$?
((status == 0)) || { tail -n 20 "$out/compile.log"; fail "the C++ build ended with status $status, see $out/compile.log"; }
echo "power-up: compiled in $((SECONDS - started)) s"

# Run the test from each start state
# +verilator+rand+reset+2 draws every register's start value from the seed.
started=$SECONDS
failed=()
for ((seed = 1; seed <= seeds; seed++)); do
  log=$out/seed_$seed.log
  (cd "$out" && timeout 120 ./obj/bench +verilator+rand+reset+2 "+verilator+seed+$seed" +test=power_up \
    "+seed=$seed" +period_ns=0.909) > "$log" 2>&1
  status=$?
  if ((status == 0)) && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" \
    && grep -q "response valid outputs checked at [0-9]* edges from power-up: 0 at 1" "$log"; then
    :
  else
    failed+=("$seed")
    ((${#failed[@]} == 1)) && grep -m 3 "FAIL" "$log" | sed "s/^/    seed $seed: /"
  fi
done
echo "power-up: $seeds start states run in $((SECONDS - started)) s, ${#failed[@]} failed${failed[*]:+ (seeds ${failed[*]})}"

if [[ $variant == bad ]]; then
  ((${#failed[@]} > 0)) || fail "bad case: every start state passed"
  echo "power-up: bad case failed in ${#failed[@]} of $seeds start states, as it must"
  exit 0
fi
((${#failed[@]} == 0)) || fail "${#failed[@]} of $seeds start states failed, see $out/seed_*.log"
echo "power-up: PASS, $seeds start states"
