#!/usr/bin/env bash
# Reset runs from many random starts: scripts/reset_seeds.sh
#
# Every run of DESIGN_JSON (default design.json) that starts from random values (+verilator+rand+reset+2) is
# repeated with the seeds 1 to RESET_SEEDS (default 40) on the RTL with the locked testbench, in two-state
# Verilator. The sign-off's bench check runs each of them with one seed. RESET_PATCH names a patch that is
# applied to a copy of rtl/ first, RESET_BUILD the output folder (default build/reset_seeds), RESET_JOBS the
# build and run threads (default 3) and RESET_RUN_TIMEOUT the seconds allowed for one run (default 120).
# Any run that fails, hangs or prints no verdict fails the check, with the seeds that failed.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "RESET SEEDS FAIL: $*"
  exit 1
}

for tool in verilator make python3 timeout xargs patch; do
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
seeds=${RESET_SEEDS:-40}
[[ "$seeds" =~ ^[1-9][0-9]*$ ]] || fail "RESET_SEEDS must be a positive number, not '$seeds'"
out=${RESET_BUILD:-build/reset_seeds}
jobs=${RESET_JOBS:-3}
rm -rf "$out"
mkdir -p "$out/runs"
start=$SECONDS

# RTL, as listed, or a patched copy of rtl/
rtl_list=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read the file list of $design"
mapfile -t rtl <<<"$rtl_list"
[ -n "$rtl_list" ] || fail "$design lists no RTL"
include=rtl
if [ -n "${RESET_PATCH:-}" ]; then
  [ -f "$RESET_PATCH" ] || fail "patch $RESET_PATCH not found"
  mkdir -p "$out/copy"
  cp -r rtl "$out/copy/rtl"
  patch -d "$out/copy" -p1 --no-backup-if-mismatch <"$RESET_PATCH" >"$out/patch.log" 2>&1 \
    || { cat "$out/patch.log"; fail "patch $RESET_PATCH does not apply to rtl/"; }
  for index in "${!rtl[@]}"; do
    case "${rtl[$index]}" in
      rtl/*) rtl[$index]=$out/copy/${rtl[$index]} ;;
    esac
  done
  include=$out/copy/rtl
  echo "reset seeds: rtl/ with $RESET_PATCH applied"
fi
bench_list=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") \
  || fail "cannot read the bench files of $design"
mapfile -t bench <<<"$bench_list"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design") \
  || fail "cannot read the bench top of $design"
for file in "${rtl[@]}" "${bench[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") \
  || fail "cannot read the clock period of $design"
mapfile -t runs < <(python3 - "$design" <<'EOF'
import json
import sys

for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    if "+verilator+rand+reset+2" in entry.split():
        print(entry)
EOF
)
[ "${#runs[@]}" -gt 0 ] && [ -n "${runs[0]}" ] || fail "no run of $design starts from random values"

# Build: the clock gate cell uses the functional model of the scan simulation, the SRAMs the kit's models
if ! timeout "${RESET_BUILD_TIMEOUT:-900}" verilator --binary --timing -j "$jobs" --timescale 1ns/1ps \
    -DFUNCTIONAL -DUNIT_DELAY= -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --top-module "$top" -Mdir "$out/obj" -I"$include" \
    "${macros[@]}" "$cells" "${rtl[@]}" "${bench[@]}" \
    >"$out/build.log" 2>&1; then
  grep '%Error' "$out/build.log" | head -20
  fail "build error or time-out, see $out/build.log"
fi
built=$((SECONDS - start))

run_one() {
  local entry=$1 seed=$2 test
  test=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<<"$entry")
  # shellcheck disable=SC2086
  timeout "$RESET_RUN_TIMEOUT" "$RESET_OUT/obj/V$RESET_TOP" +verilator+seed+"$seed" $entry \
    +period_ns="$RESET_PERIOD" >"$RESET_OUT/runs/$test.$seed.log" 2>&1
  echo "$?" >"$RESET_OUT/runs/$test.$seed.status"
}
export -f run_one
export RESET_OUT=$out RESET_TOP=$top RESET_PERIOD=$period RESET_RUN_TIMEOUT=${RESET_RUN_TIMEOUT:-120}
for entry in "${runs[@]}"; do
  for seed in $(seq 1 "$seeds"); do
    printf '%s\t%s\n' "$entry" "$seed"
  done
done | xargs -d '\n' -P "$jobs" -I{} bash -c 'IFS=$'"'"'\t'"'"' read -r e s <<<"$1"; run_one "$e" "$s"' _ {}

# Verdict for each run and seed
total_failed=0
for entry in "${runs[@]}"; do
  test=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<<"$entry")
  failed=()
  for seed in $(seq 1 "$seeds"); do
    log=$out/runs/$test.$seed.log
    status=$(cat "$out/runs/$test.$seed.status" 2>/dev/null || echo missing)
    if [ "$status" != 0 ] || ! grep -q '^BENCH PASS' "$log" 2>/dev/null \
        || grep -q 'BENCH FAIL\|%Error' "$log" 2>/dev/null; then
      failed+=("$seed")
      echo "$test seed $seed: exit $status, $(grep -m1 'BENCH FAIL' "$log" 2>/dev/null || echo 'no BENCH PASS')"
    fi
  done
  echo "$test: $((seeds - ${#failed[@]})) of $seeds seeds pass${failed:+; failed: ${failed[*]}}"
  total_failed=$((total_failed + ${#failed[@]}))
done
[ "$total_failed" = 0 ] || fail "$total_failed of $((seeds * ${#runs[@]})) runs, see $out/runs"
echo "RESET SEEDS PASS: ${#runs[@]} runs x $seeds seeds in $((SECONDS - start)) s (build $built s)"
