#!/usr/bin/env bash
# usage: tests/scan_shift.sh [ctx_slice|pluvialis_flr] [netlist] [slice netlist]
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:-ctx_slice}
netlist=${2:-build/$level/3_3_detail.v}
slice_netlist=${3:-build/ctx_slice/3_3_detail.v}
work=${SCAN_SHIFT_DIR:-build/scan_shift/$level}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
seed=${SEED:-1}

fail() {
  echo "scan-shift $level: FAIL, $*"
  exit 1
}

case $level in
  ctx_slice)
    chains=4
    expected=(--clock 0:clk --clock 1:clk --clock 2:clk --clock 3:clk)
    lengths=(0:1065 1:1066 2:1066 3:1066)
    netlists=("$netlist")
    memories=(fakeram_256x128 fakeram_256x64)
    ;;
  pluvialis_flr)
    chains=20
    expected=(--clock 0:clk --clock 1:clk --clock 2:clk --clock 3:apb_clk)
    lengths=(0:2936 1:2936 2:2936 3:78)
    for slice in 0 1 2 3; do
      expected+=(--through u_slice$slice:$((4 + 4 * slice)))
      for index in 0 1 2 3; do
        expected+=(--clock $((4 + 4 * slice + index)):clk)
        lengths+=($((4 + 4 * slice + index)):$([ $index -eq 0 ] && echo 1065 || echo 1066))
      done
    done
    netlists=("$netlist" "$slice_netlist")
    memories=(fakeram_256x128 fakeram_256x64 fakeram7_2048x39)
    ;;
  *)
    fail "unknown level $level"
    ;;
esac

# Each chain's expected length: the frozen layout's, as the integration notes
# give them. SCAN_SHIFT_LENGTHS="CHAIN:FLOPS ..." replaces the named chains'
# (an ECO that adds scan flops).
for item in ${SCAN_SHIFT_LENGTHS:-}; do
  [[ $item =~ ^[0-9]+:[0-9]+$ ]] || fail "SCAN_SHIFT_LENGTHS item $item is not CHAIN:FLOPS"
  lengths=("${lengths[@]/#${item%%:*}:*/}")
  lengths+=("$item")
done
for item in "${lengths[@]}"; do
  if [ -n "$item" ]; then expected+=(--length "$item"); fi
done

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "${netlists[@]}" models/fakeregfile_128x64.sv tests/scan_shift_tb.sv tests/scan_chains.py \
    "$kit"/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v "$kit"/stdcell/empty.v; do
  [ -s "$file" ] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work"

# netlists on the RVT models, whose function is the same at every threshold
sources=()
for index in "${!netlists[@]}"; do
  copy=$work/netlist$index.v
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "${netlists[$index]}" > "$copy"
  sources+=("$copy")
done

# Flop outputs get 10 ps so that a flop behind a deeper zero-delay clock path
# never samples its neighbour's new value. The gates that only feed timing
# checks are dropped, which halves the run time.
python3 - "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$work/seq_cells.v" <<'EOF' || fail "sequential cell models"
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"// Additional timing wires.*?(?=\n\s*specify)", "", text, flags=re.S)
text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
for name, body in re.findall(r"^module (\w+)(.*?)^endmodule", text, flags=re.S | re.M):
    if name.startswith(("SDF", "DFF")) and "buf #(0.01)" not in body:
        sys.exit(f"no output delay in {name}")
open(sys.argv[2], "w").write(text)
EOF
cells=("$kit"/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$work/seq_cells.v" "$kit/stdcell/empty.v")
for file in "${cells[@]}"; do
  [ -s "$file" ] || fail "missing $file"
done

# the kit memory models, without the specify blocks that Icarus rejects
for memory in "${memories[@]}"; do
  [ -s "$kit/$memory.v" ] || fail "missing $kit/$memory.v"
  sed '/^ *specify/,/^ *endspecify/d' "$kit/$memory.v" > "$work/$memory.v"
  grep -q "^module $memory" "$work/$memory.v" || fail "no module $memory in $kit/$memory.v"
  cells+=("$work/$memory.v")
done
cells+=(models/fakeregfile_128x64.sv)

# chains in the netlist
trace=0
python3 tests/scan_chains.py --top "$level" --chains $chains "${expected[@]}" \
  --include "$work/chains.svh" --instance "$work/dut.svh" "${sources[@]}" "${cells[@]}" | tee "$work/netlist.log" || trace=1
[ -s "$work/chains.svh" ] && [ -s "$work/dut.svh" ] || fail "netlist trace failed"

# shift simulation
iverilog -g2012 -I "$work" -s scan_shift_tb -o "$work/scan_shift.vvp" tests/scan_shift_tb.sv \
  "${sources[@]}" "${cells[@]}" > "$work/compile.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$work/compile.log" | head -20; fail "iverilog"; }
if grep -v 'sorry: ifnone' "$work/compile.log" | grep -qi 'error'; then
  grep -i error "$work/compile.log" | head -20
  fail "iverilog"
fi
timeout ${SCAN_SHIFT_SECONDS:-5400} vvp -n "$work/scan_shift.vvp" +seed=$seed > "$work/simulation.log" 2>&1 \
  || { tail -5 "$work/simulation.log"; fail "vvp exited with an error or timed out"; }
grep '^chain' "$work/simulation.log" || true

result=$(grep -h '^SCAN SHIFT' "$work/simulation.log" | tail -1)
[ "$result" = "SCAN SHIFT PASS" ] || fail "${result:-no result from the simulation}"
[ $trace -eq 0 ] || fail "netlist trace"
echo "scan-shift $level: PASS"
