#!/usr/bin/env bash
# Four-state reset check of the RTL in Icarus Verilog
#
# The RTL is that of DESIGN_JSON (default design.json). XCHECK_RTL lists replacement files for RTL
# files of the same name, and XCHECK_BUILD the output folder (default build/xcheck).
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

# Tools and kit models
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done

# Icarus 12 leaves the delayed signals of timing checks undriven, which stops the kit's clock gate
version=$(iverilog -V 2>/dev/null | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, found '${version}'"

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog
models=(
  "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "kit model $model not found"
done

# RTL, with any replacements
design=${DESIGN_JSON:-design.json}
[ -r "$design" ] || fail "cannot read $design"
rtl_list=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read the file list of $design"
mapfile -t rtl <<<"$rtl_list"
[ -n "$rtl_list" ] && [ "${#rtl[@]}" -gt 0 ] || fail "$design lists no RTL"
for replacement in ${XCHECK_RTL:-}; do
  [ -f "$replacement" ] || fail "replacement $replacement not found"
  found=0
  for index in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$index]}")" = "$(basename "$replacement")" ]; then
      rtl[$index]=$replacement
      found=1
    fi
  done
  [ "$found" = 1 ] || fail "replacement $replacement matches no RTL file"
  echo "xcheck: ${replacement} replaces rtl/$(basename "$replacement")"
done
for file in "${rtl[@]}"; do
  [ -f "$file" ] || fail "RTL file $file not found"
done

out=${XCHECK_BUILD:-build/xcheck}
mkdir -p "$out"
start=$SECONDS

# Compile
# The kit files are libraries, so only the cells and macros in use are elaborated. The
# specify blocks of the cell models draw "sorry" notes from Icarus, which are left in the log.
library=()
for model in "${models[@]}"; do
  library+=(-l "$model")
done
if ! iverilog -g2012 -DFUNCTIONAL -s saft_xcheck_tb -o "$out/xcheck.vvp" \
    tests/xcheck/saft_xcheck_tb.sv "${rtl[@]}" "${library[@]}" >"$out/compile.log" 2>&1; then
  grep -v 'sorry: ifnone with an edge-sensitive path' "$out/compile.log" | head -20
  fail "compile error, see $out/compile.log"
fi

# Simulate
timeout "${XCHECK_TIMEOUT:-300}" vvp -n "$out/xcheck.vvp" >"$out/sim.log" 2>&1
status=$?
grep '^XCHECK' "$out/sim.log"
[ "$status" = 124 ] && fail "time-out after ${XCHECK_TIMEOUT:-300} s"
[ "$status" = 0 ] || fail "vvp exited with status $status"
grep -q '^XCHECK PASS' "$out/sim.log" || fail "see $out/sim.log ($((SECONDS - start)) s)"
echo "XCHECK PASS in $((SECONDS - start)) s, log $out/sim.log"
