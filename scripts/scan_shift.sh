#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist
set -u -o pipefail

fail() {
  echo "scan shift: $*"
  echo "scan shift: FAIL"
  exit 1
}

cd "$(dirname "$0")/.."
input=${1:-build/stoat_img/6_final.v}
case "$input" in
  -h|--help)
    echo "usage: scripts/scan_shift.sh [NETLIST.v | DATABASE.odb]   (default build/stoat_img/6_final.v)"
    exit 0 ;;
esac
name=$(basename "$input")
build=build/scan_shift/$(basename "$(dirname "$input")")_${name%.*}
mkdir -p "$build"

# Check tools and views
for tool in python3 iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$input" ] || fail "$input is missing"
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
sram_models=(
  "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "$cell_models" "${sram_models[@]}" tests/scan/trace_chains.py tests/scan/stoat_img_scan_tb.sv; do
  [ -f "$file" ] || fail "$file is missing"
done

# Write the netlist of a database
netlist=$input
if [ "${input##*.}" = odb ]; then
  command -v openroad >/dev/null || fail "openroad not found"
  netlist=$build/netlist.v
  echo "scan shift: writing $netlist from $input"
  echo "read_db $input
write_verilog $netlist" >"$build/write_netlist.tcl"
  openroad -no_init -exit "$build/write_netlist.tcl" >"$build/write_netlist.log" 2>&1 \
    || fail "openroad could not write the netlist (see $build/write_netlist.log)"
fi
echo "scan shift: netlist $netlist"

# Trace the chains
python3 tests/scan/trace_chains.py "$netlist" --models "$cell_models" "${sram_models[@]:0:2}" \
  --plusargs "$build/chains.plusargs" || fail "chain tracing failed"

# Give every flop and latch output 10 ps, because the kit's zero-delay
# models otherwise lose bits at flops further down a buffered clock tree.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.01) (\2, /' "$cell_models" >"$build/sg13g2_stdcell_qdelay.v"
grep -q 'buf #(0.01) (Q,' "$build/sg13g2_stdcell_qdelay.v" || fail "no flop output found in $cell_models"

# Compile
echo "scan shift: compiling with iverilog"
iverilog -g2012 -DFUNCTIONAL -s stoat_img_scan_tb -o "$build/scan_shift.vvp" tests/scan/stoat_img_scan_tb.sv \
  "$netlist" "$build/sg13g2_stdcell_qdelay.v" "${sram_models[@]}" >"$build/compile.log" 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$build/compile.log" | head -20
[ $status = 0 ] || fail "iverilog stopped with status $status (see $build/compile.log)"

# Shift
mapfile -t plusargs <"$build/chains.plusargs"
timeout 3600 vvp -n "$build/scan_shift.vvp" "${plusargs[@]}" 2>&1 | tee "$build/scan_shift.log"
status=$?
[ $status = 0 ] || fail "vvp stopped with status $status"
if grep -q '^SCAN PASS' "$build/scan_shift.log"; then
  echo "scan shift: PASS"
  exit 0
fi
grep -q '^SCAN FAIL' "$build/scan_shift.log" || fail "no result line from the testbench"
echo "scan shift: FAIL"
exit 1
