#!/usr/bin/env bash
# Scan shift simulation of a saft netlist: scripts/scan_shift.sh [NETLIST]
#
# SCAN_BUILD sets the output folder (default build/scan_check).
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

netlist=${1:-build/flow/results/ihp-sg13g2/saft/base/6_final.v}
[ -f "$netlist" ] || fail "netlist $netlist not found"

# Tools and kit files
for tool in yosys verilator make timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
version=$(verilator --version 2>/dev/null | sed -n 's/^Verilator \([0-9]*\)\..*/\1/p')
[ "${version:-0}" -ge 5 ] || fail "Verilator 5 or later is needed for --timing, found '${version}'"

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$kit/sg13g2_sram/verilog
macros=(
  "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "$liberty" "${macros[@]}"; do
  [ -f "$file" ] || fail "kit file $file not found"
done

out=${SCAN_BUILD:-build/scan_check}
mkdir -p "$out"
start=$SECONDS

# Cell models from the Liberty functions
# With the kit's Verilog cells, Verilator 5.046 shifted no bit through any chain. The clock gate
# has no Liberty function, so it has its own model in tests/scan. The SRAMs, which scan_mode
# holds disabled, use the kit's models.
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
  || fail "Yosys could not write cell models from $liberty"

flops=$(grep -cE '^\s*sg13g2_sdf[a-z0-9_]*\s' "$netlist")
[ "$flops" -gt 0 ] || fail "no scan flops in $netlist"

# Build
rm -rf "$out/obj"
if ! timeout "${SCAN_TIMEOUT:-600}" verilator --binary --timing -j 4 -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module saft_scan_tb -Mdir "$out/obj" \
    tests/scan/saft_scan_tb.sv tests/scan/saft_scan_cells.sv "$netlist" "$out/cells.v" "${macros[@]}" \
    >"$out/build.log" 2>&1; then
  grep '%Error' "$out/build.log" | head -20
  fail "build error or time-out, see $out/build.log"
fi
built=$((SECONDS - start))

# Shift
timeout "${SCAN_TIMEOUT:-600}" "$out/obj/Vsaft_scan_tb" +flops="$flops" >"$out/sim.log" 2>&1
status=$?
grep '^SCAN' "$out/sim.log"
[ "$status" = 124 ] && fail "time-out after ${SCAN_TIMEOUT:-600} s"
[ "$status" = 0 ] || fail "simulation exited with status $status"
grep -q '^SCAN PASS' "$out/sim.log" || fail "$netlist, see $out/sim.log"
echo "SCAN PASS $netlist in $((SECONDS - start)) s (build $built s)"
