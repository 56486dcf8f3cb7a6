#!/usr/bin/env bash
# usage: tests/four_state.sh [rtl directory]
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
work=${FOUR_STATE_DIR:-build/four_state}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
seed=${SEED:-1}

fail() {
  echo "four-state: FAIL, $*"
  exit 1
}

for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
sources=()
for part in common slice top; do
  files=("$rtl/$part"/*.sv)
  [ -s "${files[0]}" ] || fail "no RTL in $rtl/$part"
  sources+=("${files[@]}")
done
for file in models/fakeregfile_128x64.sv tests/ICGx1_ASAP7_75t_R.sv tests/four_state_tb.sv; do
  [ -s "$file" ] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work/rtl"

# Icarus cannot parse concurrent assertions with implication, so the copies
# that it compiles leave every 'assert property' statement out.
filtered=()
for file in "${sources[@]}"; do
  copy="$work/rtl/$(basename "$file")"
  perl -0pe 's/assert\s+property\b[^;]*;//g' "$file" > "$copy"
  filtered+=("$copy")
done
sources=("${filtered[@]}")

# The kit memory models OR a write into the old word, so the copies store it
# as it is. Their specify blocks are dropped because Icarus rejects them.
for memory in fakeram7_2048x39 fakeram_256x128 fakeram_256x64; do
  [ -s "$kit/$memory.v" ] || fail "missing $kit/$memory.v"
  sed -e '/^ *specify/,/^ *endspecify/d' \
      -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit/$memory.v" > "$work/$memory.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$work/$memory.v" || fail "write in $kit/$memory.v not corrected"
  sources+=("$work/$memory.v")
done

iverilog -g2012 -gno-assertions -s four_state_tb -o "$work/four_state.vvp" tests/four_state_tb.sv "${sources[@]}" \
  models/fakeregfile_128x64.sv tests/ICGx1_ASAP7_75t_R.sv > "$work/compile.log" 2>&1 \
  || { grep -v 'sorry: constant selects' "$work/compile.log" | head -20; fail "iverilog"; }
if grep -v 'sorry: constant selects' "$work/compile.log" | grep -qi 'error'; then
  grep -i error "$work/compile.log" | head -20
  fail "iverilog"
fi

timeout ${FOUR_STATE_SECONDS:-900} vvp -n "$work/four_state.vvp" +seed=$seed > "$work/simulation.log" 2>&1 \
  || { tail -5 "$work/simulation.log"; fail "vvp exited with an error or timed out"; }
grep -v '^FOUR STATE' "$work/simulation.log" | grep -v 'finish called' | head -30

result=$(grep -h '^FOUR STATE' "$work/simulation.log" | tail -1)
[ "$result" = "FOUR STATE PASS" ] || fail "${result:-no result from the simulation}"
echo "four-state: PASS"
