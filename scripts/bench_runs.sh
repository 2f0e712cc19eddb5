#!/usr/bin/env bash
# The testbench runs beyond the twelve of design.json: scripts/bench_runs.sh
#
# Builds the locked testbench with the RTL of DESIGN_JSON (default design.json) in two-state Verilator, as the
# sign-off's bench check does, and runs each of BENCH_RUNS (default: the [[extra_bench]] runs of
# signoff/saft.toml, flush_apply and ring_answer). BENCH_PATCH names a patch that is applied to a copy of rtl/
# first, BENCH_BUILD the output folder (default build/bench_runs) and BENCH_JOBS the build threads (default 4).
# With BENCH_EXPECT=fail every run must fail with a BENCH FAIL line (the check seen to fail on a bad input);
# otherwise every run must end with BENCH PASS. A run that hangs, crashes or prints no verdict fails either way.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "BENCH RUNS FAIL: $*"
  exit 1
}

for tool in verilator python3 timeout patch; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
version=$(verilator --version 2>/dev/null | sed -n 's/^Verilator \([0-9]*\)\..*/\1/p')
[ "${version:-0}" -ge 5 ] || fail "Verilator 5 or later is needed for --timing, found '${version}'"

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
cells=tests/scan/saft_scan_cells.sv
[ -f "$cells" ] || fail "$cells not found"

design=${DESIGN_JSON:-design.json}
[ -r "$design" ] || fail "cannot read $design"
expect=${BENCH_EXPECT:-pass}
[ "$expect" = pass ] || [ "$expect" = fail ] || fail "BENCH_EXPECT must be pass or fail, not '$expect'"
runs=(${BENCH_RUNS:-flush_apply ring_answer})
[ "${#runs[@]}" -gt 0 ] || fail "no run given"
out=${BENCH_BUILD:-build/bench_runs}
jobs=${BENCH_JOBS:-4}
rm -rf "$out"
mkdir -p "$out/runs"
start=$SECONDS

rtl_list=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read the file list of $design"
mapfile -t rtl <<<"$rtl_list"
[ -n "$rtl_list" ] || fail "$design lists no RTL"
include=rtl
if [ -n "${BENCH_PATCH:-}" ]; then
  [ -f "$BENCH_PATCH" ] || fail "patch $BENCH_PATCH not found"
  mkdir -p "$out/copy"
  cp -r rtl "$out/copy/rtl"
  patch -d "$out/copy" -p1 --forward --fuzz=0 --no-backup-if-mismatch <"$BENCH_PATCH" >"$out/patch.log" 2>&1 \
    || { cat "$out/patch.log"; fail "patch $BENCH_PATCH does not apply to rtl/"; }
  for index in "${!rtl[@]}"; do
    case "${rtl[$index]}" in
      rtl/*) rtl[$index]=$out/copy/${rtl[$index]} ;;
    esac
  done
  include=$out/copy/rtl
  echo "bench runs: rtl/ with $BENCH_PATCH applied"
fi
bench_list=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") \
  || fail "cannot read the bench files of $design"
mapfile -t bench <<<"$bench_list"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design") \
  || fail "cannot read the bench top of $design"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") \
  || fail "cannot read the clock period of $design"
for file in "${rtl[@]}" "${bench[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done
for run in "${runs[@]}"; do
  [ -f "tests/cases/$run.cmd.hex" ] || fail "run $run has no case files in tests/cases"
done

if ! timeout "${BENCH_BUILD_TIMEOUT:-900}" verilator --binary --timing -j "$jobs" --timescale 1ns/1ps \
    -DFUNCTIONAL -DUNIT_DELAY= -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-UNOPTFLAT \
    --top-module "$top" -Mdir "$out/obj" -I"$include" \
    "${macros[@]}" "$cells" "${rtl[@]}" "${bench[@]}" \
    >"$out/build.log" 2>&1; then
  grep '%Error' "$out/build.log" | head -20
  fail "build error or time-out, see $out/build.log"
fi

wrong=0
for run in "${runs[@]}"; do
  log=$out/runs/$run.log
  timeout "${BENCH_RUN_TIMEOUT:-120}" "$out/obj/V$top" +test="$run" +period_ns="$period" >"$log" 2>&1
  status=$?
  verdict=$(grep -m1 '^BENCH \(PASS\|FAIL\)' "$log" || true)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$expect" = pass ]; then
    if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
      echo "$run: BENCH PASS"
    else
      echo "$run: exit $status, ${verdict:-no verdict}"
      wrong=$((wrong + 1))
    fi
  else
    if [ "$status" = 0 ] && grep -q '^BENCH FAIL' "$log" && ! grep -q '^BENCH PASS' "$log"; then
      echo "$run: fails as it must: ${verdict}"
    else
      echo "$run: exit $status, ${verdict:-no verdict}; a BENCH FAIL was expected"
      wrong=$((wrong + 1))
    fi
  fi
done
[ "$wrong" = 0 ] || fail "$wrong of ${#runs[@]} runs not as expected ($expect), see $out/runs"
echo "BENCH RUNS PASS: ${#runs[@]} runs, each $([ "$expect" = pass ] && echo passing || echo failing), in $((SECONDS - start)) s"
