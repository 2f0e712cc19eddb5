#!/usr/bin/env bash
# Shows that the pixel loop unit bench fails on two wrong read enables: scripts/eco_unit_bad.sh
#
# Two copies of the loop of DESIGN_JSON (default design.json) are made in build/eco-checks/unit-bad, never in
# rtl/. One reads the bank for every contribution, as release 1.1 did, which the bench must refuse as a read
# for a first contribution. The other's enable drops the drain read, which must be refused as a missing read.
# Exits 0 only when the bench fails on both with those messages.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "ECO UNIT BAD FAIL: $*"
  exit 1
}

design=${DESIGN_JSON:-design.json}
[ -r "$design" ] || fail "cannot read $design"
loop=$(python3 -c 'import json, sys; print(*[f for f in json.load(open(sys.argv[1]))["files"] if f.endswith("/saft_pixel_loop.sv")])' \
  "$design") || fail "cannot read the file list of $design"
[ -f "$loop" ] || fail "no pixel loop listed in $design"

out=build/eco-checks/unit-bad
rm -rf "$out"
mkdir -p "$out/base" "$out/no_drain"

# Loop that reads for every contribution
grep -qxF '      accept_read <= (pick_valid && !pick_first) || drain_read;' "$loop" \
  || fail "$loop has no read enable that leaves out first contributions"
sed -e 's/^      accept_read <= (pick_valid \&\& !pick_first) || drain_read;$/      accept_read <= pick_valid || drain_read;/' \
  "$loop" >"$out/base/saft_pixel_loop.sv"
grep -qxF '      accept_read <= pick_valid || drain_read;' "$out/base/saft_pixel_loop.sv" \
  || fail "the copy still leaves out first contributions"

# Loop without the drain read
sed -e 's/^      accept_read <= (pick_valid \&\& !pick_first) || drain_read;$/      accept_read <= pick_valid \&\& !pick_first;/' \
  "$loop" >"$out/no_drain/saft_pixel_loop.sv"
grep -qxF '      accept_read <= pick_valid && !pick_first;' "$out/no_drain/saft_pixel_loop.sv" \
  || fail "the drain read was not taken out of the copy"
diff "$loop" "$out/no_drain/saft_pixel_loop.sv" | sed 's/^/  /'

# Each must fail in the bench, with its own message
check() {
  local name=$1
  local message=$2
  ECO_UNIT_BUILD="$out/$name/build" scripts/eco_unit.sh "$out/$name/saft_pixel_loop.sv" >"$out/$name/unit.log" 2>&1
  local status=$?
  local log=$out/$name/build/sim.log
  echo "$name: exit $status, $(grep -m1 '^ECO UNIT FAIL: [0-9]' "$log" 2>/dev/null || echo 'no bench verdict')"
  [ "$status" != 0 ] || fail "the bench passes the $name loop"
  grep -q '^ECO UNIT FAIL: [0-9]* errors' "$log" 2>/dev/null || fail "the $name loop did not reach a bench verdict, see $out/$name/unit.log"
  grep -q "MISMATCH $message" "$log" || fail "the $name loop failed without '$message', see $log"
}
check base "bank read of [0-9a-f]* for a first contribution with no drain read"
check no_drain "no bank read of [0-9a-f]* for a drain read"
echo "ECO UNIT BAD PASS: the bench refuses the unchanged loop and the loop without drain reads"
