#!/usr/bin/env bash
# Clock gate probe over the testbench runs: scripts/gate_probe.sh [TEST ...]
#
# With no TEST every run of DESIGN_JSON (default design.json) is made. GATE_RTL lists replacement files
# for RTL files of the same name, GATE_BUILD sets the output folder (default build/gate_probe), GATE_JOBS
# the build and run threads (default 3) and GATE_RUN_TIMEOUT the seconds allowed for one run (default 300).
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "GATE PROBE FAIL: $*"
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
probe=tests/gating/saft_gating_tb.sv
cells=tests/scan/saft_scan_cells.sv
[ -f "$probe" ] || fail "$probe not found"
[ -f "$cells" ] || fail "$cells not found"

# RTL with any replacements, bench and runs from the design file
design=${DESIGN_JSON:-design.json}
[ -r "$design" ] || fail "cannot read $design"
rtl_list=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read the file list of $design"
mapfile -t rtl <<<"$rtl_list"
[ -n "$rtl_list" ] && [ "${#rtl[@]}" -gt 0 ] || fail "$design lists no RTL"
for replacement in ${GATE_RTL:-}; do
  [ -f "$replacement" ] || fail "replacement $replacement not found"
  found=0
  for index in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$index]}")" = "$(basename "$replacement")" ]; then
      rtl[$index]=$replacement
      found=1
    fi
  done
  [ "$found" = 1 ] || fail "replacement $replacement matches no RTL file"
  echo "gate probe: $replacement replaces rtl/$(basename "$replacement")"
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
[ "${#runs[@]}" -gt 0 ] && [ -n "${runs[0]}" ] || fail "no run of $design matches '$*'"
[ "$#" -eq 0 ] || [ "${#runs[@]}" -eq "$#" ] || fail "only ${#runs[@]} of the runs '$*' are in $design"

out=${GATE_BUILD:-build/gate_probe}
jobs=${GATE_JOBS:-3}
mkdir -p "$out"
rm -f "$out"/run.*.log "$out"/run.*.status "$out"/run.*.seconds
start=$SECONDS

# Build
# The clock gate cell uses the functional model of the scan simulation, and the SRAMs the kit's models.
rm -rf "$out/obj"
if ! timeout "${GATE_BUILD_TIMEOUT:-900}" verilator --binary --timing -j "$jobs" --timescale 1ns/1ps \
    -DFUNCTIONAL -DUNIT_DELAY= -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --top-module saft_gating_tb -Mdir "$out/obj" \
    "${macros[@]}" "$cells" "${rtl[@]}" "${bench[@]}" "$probe" \
    >"$out/build.log" 2>&1; then
  grep '%Error' "$out/build.log" | head -20
  fail "build error or time-out, see $out/build.log"
fi
built=$((SECONDS - start))

# Runs, each named after its test
run_one() {
  local entry=$1
  local test
  local begin=$SECONDS
  test=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<<"$entry")
  # shellcheck disable=SC2086
  timeout "$GATE_RUN_TIMEOUT" "$GATE_OUT/obj/Vsaft_gating_tb" +verilator+seed+1 $entry \
    +period_ns="$GATE_PERIOD" >"$GATE_OUT/run.$test.log" 2>&1
  echo "$?" >"$GATE_OUT/run.$test.status"
  echo "$((SECONDS - begin))" >"$GATE_OUT/run.$test.seconds"
}
export -f run_one
export GATE_OUT=$out GATE_PERIOD=$period GATE_RUN_TIMEOUT=${GATE_RUN_TIMEOUT:-300}
printf '%s\n' "${runs[@]}" | xargs -d '\n' -P "$jobs" -I{} bash -c 'run_one "$1"' _ {}

# Verdict: the bench passes and every gate holds in every run, with one line for each gate that the total counts
failed=()
for entry in "${runs[@]}"; do
  test=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<<"$entry")
  log=$out/run.$test.log
  status=$(cat "$out/run.$test.status" 2>/dev/null || echo missing)
  echo "$test: exit $status, $(cat "$out/run.$test.seconds" 2>/dev/null || echo '?') s"
  pattern="^gate run=$test name=[^ ]* kind=[a-z]* flops=[0-9]* cycles=[0-9]* open=[0-9]* work=[0-9]* change=[0-9]*$"
  lines=$(grep -c "$pattern" "$log" 2>/dev/null)
  total=$(grep -m1 "^gate total run=$test gates=[0-9]* " "$log" 2>/dev/null)
  gates=$(sed -n 's/^gate total run=[^ ]* gates=\([0-9]*\) .*/\1/p' <<<"$total")
  grep "^gate run=$test " "$log" 2>/dev/null
  [ "$test" = workload ] && [ -n "$total" ] && echo "$total"
  reasons=""
  [ -n "$total" ] || reasons+=" no total line;"
  if [ "$status" = 124 ]; then
    reasons+=" timed out after $GATE_RUN_TIMEOUT s;"
  elif [ "$status" != 0 ]; then
    reasons+=" exit status $status;"
  fi
  [ "${gates:-0}" -gt 0 ] && [ "${lines:-0}" = "$gates" ] || reasons+=" ${lines:-0} of ${gates:-no} gate lines;"
  if ! grep -q "^GATE PASS $test$" "$log" 2>/dev/null; then
    grep -m3 'GATE VIOLATION' "$log" 2>/dev/null | sed 's/^/  /'
    reasons+=" $(grep -m1 '^GATE FAIL' "$log" 2>/dev/null || echo 'no gate verdict');"
  fi
  if ! grep -q '^BENCH PASS' "$log" 2>/dev/null || grep -q 'BENCH FAIL' "$log"; then
    reasons+=" $(grep -m1 'BENCH FAIL' "$log" 2>/dev/null || echo 'no bench verdict');"
  fi
  if [ -n "$reasons" ]; then
    echo "  failed:$reasons"
    failed+=("$test")
  fi
done
[ "${#failed[@]}" = 0 ] || fail "${failed[*]} (${#failed[@]} of ${#runs[@]} runs), see the logs in $out"
echo "GATE PROBE PASS: $gates gates over ${#runs[@]} runs in $((SECONDS - start)) s (build $built s)"
