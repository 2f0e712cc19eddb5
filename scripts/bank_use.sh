#!/usr/bin/env bash
# SRAM bank use over bench runs, for the power breakdown: scripts/bank_use.sh [TEST ...]
#
# Builds the bench with tests/power/saft_bank_tb.sv around it and runs each TEST of DESIGN_JSON (default
# design.json; default TEST workload, the run whose activity the sign-off's power figure uses). BANK_BUILD
# sets the output folder (default build/bank_use), BANK_JOBS the build threads (default 4). It prints the
# bench's verdict and one BANK line a macro; it fails when the build, a run or the bench fails, or a count
# is missing.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "BANKS FAIL: $*"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done

sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros=(
  "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for model in "${macros[@]}"; do
  [ -f "$model" ] || fail "kit model $model not found"
done
design=${DESIGN_JSON:-design.json}
[ -r "$design" ] || fail "cannot read $design"
rtl_list=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read the RTL files of $design"
bench_list=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") \
  || fail "cannot read the bench files of $design"
[ -n "$rtl_list" ] && [ -n "$bench_list" ] || fail "$design lists no RTL or no bench file"
mapfile -t rtl <<<"$rtl_list"
mapfile -t bench <<<"$bench_list"
for file in "${rtl[@]}" "${bench[@]}"; do
  [ -f "$file" ] || fail "$file, listed in $design, not found"
done
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") \
  || fail "cannot read the clock period of $design"
tests=("$@")
[ "${#tests[@]}" -gt 0 ] || tests=(workload)

out=${BANK_BUILD:-build/bank_use}
mkdir -p "$out"
rm -rf "$out/obj"
if ! timeout 900 verilator --binary --timing -j "${BANK_JOBS:-4}" --timescale 1ns/1ps \
    -DFUNCTIONAL -DUNIT_DELAY= -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --top-module saft_bank_tb -Mdir "$out/obj" \
    "${macros[@]}" tests/scan/saft_scan_cells.sv "${rtl[@]}" "${bench[@]}" tests/power/saft_bank_tb.sv \
    >"$out/build.log" 2>&1; then
  grep '%Error' "$out/build.log" | head -20
  fail "build error or time-out, see $out/build.log"
fi

failed=0
for test in "${tests[@]}"; do
  entry=$(python3 - "$design" "$test" <<'PY'
import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    if f"+test={sys.argv[2]}" in entry.split():
        print(entry)
PY
)
  [ -n "$entry" ] || fail "no run +test=$test in $design"
  log=$out/run.$test.log
  # shellcheck disable=SC2086
  timeout 600 "$out/obj/Vsaft_bank_tb" +verilator+seed+1 $entry +period_ns="$period" >"$log" 2>&1
  status=$?
  if [ "$status" != 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    echo "$test: exit status $status, bench verdict: $(grep -m1 'BENCH' "$log" || echo none)"
    failed=1
  fi
  lines=$(grep -c '^BANK ' "$log")
  if [ "$lines" != 7 ]; then
    echo "$test: $lines BANK lines, 7 expected"
    failed=1
  fi
  grep '^BANKS \|^BANK ' "$log"
done
[ "$failed" = 0 ] || fail "see the logs in $out"
echo "BANKS PASS: ${tests[*]}"
