#!/usr/bin/env bash
# Four-state check of the control outputs
set -u -o pipefail

usage() {
  echo "usage: scripts/xcheck.sh [--netlist FILE] [--replace FILE]... [+PLUSARG]..."
  echo "  --netlist FILE  simulate a netlist of stoat_img with the kit's cell models instead of the RTL"
  echo "  --replace FILE  compile FILE in place of the RTL file of the same name"
  echo "  XCHECK_BUILD=DIR sets the work folder (default build/xcheck), so that runs can go side by side"
}

fail() {
  echo "xcheck: $*"
  echo "xcheck: FAIL"
  exit 1
}

cd "$(dirname "$0")/.."
build=${XCHECK_BUILD:-build/xcheck}
netlist=""
replacements=()
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist="${2:-}"; shift 2 ;;
    --replace) replacements+=("${2:-}"); shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage; fail "unknown argument $1" ;;
  esac
done

# Check tools and kit views
for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
sram_models=(
  "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
bench=tests/xcheck/stoat_img_xcheck_tb.sv
for file in "${sram_models[@]}" "$cell_models" "$bench" tb/models/sg13g2_slgcp_1.v design.json; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$build"

# Collect the design sources
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "$netlist is missing"
  [ ${#replacements[@]} = 0 ] || fail "--replace applies to the RTL only"
  # Give every flop and latch output 10 ps, because the kit's zero-delay
  # models otherwise race against flops further down a buffered clock tree.
  sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.01) (\2, /' "$cell_models" >"$build/sg13g2_stdcell_qdelay.v"
  grep -q 'buf #(0.01) (Q,' "$build/sg13g2_stdcell_qdelay.v" || fail "no flop output found in $cell_models"
  sources=("$netlist" "$build/sg13g2_stdcell_qdelay.v")
  echo "xcheck: netlist $netlist with the kit's cell models"
else
  files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the file list from design.json"
  mapfile -t sources <<<"$files"
  for replacement in "${replacements[@]}"; do
    [ -f "$replacement" ] || fail "$replacement is missing"
    found=0
    for i in "${!sources[@]}"; do
      if [ "$(basename "${sources[$i]}")" = "$(basename "$replacement")" ]; then
        sources[$i]=$replacement
        found=1
      fi
    done
    [ $found = 1 ] || fail "$replacement replaces no RTL file"
    echo "xcheck: $replacement in place of rtl/$(basename "$replacement")"
  done
  sources+=(tb/models/sg13g2_slgcp_1.v)
  echo "xcheck: RTL, ${#sources[@]} files"
fi

# Compile
# Icarus supports none of the RTL's concurrent assertions, so only those are
# left out; the immediate ones stay in.
echo "xcheck: compiling with iverilog"
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s stoat_img_xcheck_tb -o "$build/xcheck.vvp" \
  "$bench" "${sources[@]}" "${sram_models[@]}" >"$build/compile.log" 2>&1
status=$?
grep -v -e 'sorry: constant selects' -e 'sorry: ifnone with an edge-sensitive path' "$build/compile.log" | head -20
[ $status = 0 ] || fail "iverilog stopped with status $status (see $build/compile.log)"

# Simulate
echo "xcheck: simulating"
timeout 1800 vvp -n "$build/xcheck.vvp" "${plusargs[@]}" 2>&1 | tee "$build/xcheck.log"
status=$?
[ $status = 0 ] || fail "vvp stopped with status $status"
if grep -q '^XCHECK PASS' "$build/xcheck.log"; then
  echo "xcheck: PASS"
  exit 0
fi
grep -q '^XCHECK FAIL' "$build/xcheck.log" || fail "no result line from the testbench"
echo "xcheck: FAIL"
exit 1
