#!/usr/bin/env bash
# Pixel latency check over the testbench runs: scripts/pixel_latency.sh [TEST ...]
#
# With no TEST every run of DESIGN_JSON (default design.json) is made. LATENCY_RTL lists replacement
# files for RTL files of the same name, LATENCY_BUILD sets the output folder (default build/latency)
# and LATENCY_JOBS the build and run threads (default 3).
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "LATENCY FAIL: $*"
  exit 1
}

# Tools and kit models
for tool in verilator make python3 timeout xargs; do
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

# RTL with any replacements, bench and runs from the design file
design=${DESIGN_JSON:-design.json}
[ -r "$design" ] || fail "cannot read $design"
rtl_list=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read the file list of $design"
mapfile -t rtl <<<"$rtl_list"
[ -n "$rtl_list" ] && [ "${#rtl[@]}" -gt 0 ] || fail "$design lists no RTL"
for replacement in ${LATENCY_RTL:-}; do
  [ -f "$replacement" ] || fail "replacement $replacement not found"
  found=0
  for index in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$index]}")" = "$(basename "$replacement")" ]; then
      rtl[$index]=$replacement
      found=1
    fi
  done
  [ "$found" = 1 ] || fail "replacement $replacement matches no RTL file"
  echo "latency: $replacement replaces rtl/$(basename "$replacement")"
done

bench_list=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") \
  || fail "cannot read the bench files of $design"
mapfile -t bench <<<"$bench_list"
[ -n "$bench_list" ] || fail "$design lists no bench file"
for file in "${rtl[@]}" "${bench[@]}"; do
  [ -f "$file" ] || fail "$file, listed in $design, not found"
done
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") \
  || fail "cannot read the clock period of $design"
mapfile -t runs < <(python3 - "$design" "$@" <<'EOF'
import json
import sys

plusargs = json.load(open(sys.argv[1]))["bench"]["plusargs"]
wanted = sys.argv[2:]
for entry in plusargs:
    test = [word[len("+test="):] for word in entry.split() if word.startswith("+test=")]
    if not wanted or (test and test[0] in wanted):
        print(entry)
EOF
)
[ "${#runs[@]}" -gt 0 ] || fail "no run of $design matches '$*'"
[ "$#" -eq 0 ] || [ "${#runs[@]}" -eq "$#" ] || fail "only ${#runs[@]} of the runs '$*' are in $design"

out=${LATENCY_BUILD:-build/latency}
jobs=${LATENCY_JOBS:-3}
mkdir -p "$out"
rm -f "$out"/run.*.log
start=$SECONDS

# Build
# The clock gate cell uses the functional model of the scan simulation, and the SRAMs the kit's models.
rm -rf "$out/obj"
if ! timeout "${LATENCY_TIMEOUT:-900}" verilator --binary --timing -j "$jobs" --timescale 1ns/1ps \
    -DFUNCTIONAL -DUNIT_DELAY= -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --top-module saft_latency_tb -Mdir "$out/obj" \
    "${macros[@]}" tests/scan/saft_scan_cells.sv "${rtl[@]}" "${bench[@]}" tests/latency/saft_latency_tb.sv \
    >"$out/build.log" 2>&1; then
  grep '%Error' "$out/build.log" | head -20
  fail "build error or time-out, see $out/build.log"
fi
built=$((SECONDS - start))

# Runs, each named after its test
run_one() {
  local entry=$1
  local test
  test=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<<"$entry")
  # shellcheck disable=SC2086
  timeout "${LATENCY_RUN_TIMEOUT:-300}" "$LATENCY_OUT/obj/Vsaft_latency_tb" +verilator+seed+1 $entry \
    +period_ns="$LATENCY_PERIOD" >"$LATENCY_OUT/run.$test.log" 2>&1
  echo "$?" >"$LATENCY_OUT/run.$test.status"
}
export -f run_one
export LATENCY_OUT=$out LATENCY_PERIOD=$period LATENCY_RUN_TIMEOUT=${LATENCY_RUN_TIMEOUT:-300}
printf '%s\n' "${runs[@]}" | xargs -d '\n' -P "$jobs" -I{} bash -c 'run_one "$1"' _ {}

# Verdict: the bench and the latency check pass in every run
failed=0
for entry in "${runs[@]}"; do
  test=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<<"$entry")
  log=$out/run.$test.log
  status=$(cat "$out/run.$test.status" 2>/dev/null || echo missing)
  line=$(grep '^pixel latency:' "$log" | tail -1)
  echo "$test: ${line:-no latency line}"
  if [ "$status" != 0 ]; then
    echo "  exit status $status"
    failed=1
  fi
  if ! grep -q '^LATENCY PASS' "$log"; then
    grep -m1 '^LATENCY FAIL' "$log" || echo "  no latency verdict"
    failed=1
  fi
  if ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    grep -m1 'BENCH FAIL' "$log" || echo "  no bench verdict"
    failed=1
  fi
done
worst=$(cat "$out"/run.*.log | sed -n 's/^pixel latency: worst \([0-9]*\) .*/\1/p' | sort -n | tail -1)
[ "$failed" = 0 ] || fail "see the logs in $out (worst ${worst:-unknown} cycles)"
echo "LATENCY PASS: worst ${worst} cycles over ${#runs[@]} runs in $((SECONDS - start)) s (build $built s)"
