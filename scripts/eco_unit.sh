#!/usr/bin/env bash
# Pixel loop unit bench in Icarus Verilog: scripts/eco_unit.sh [LOOP_SOURCE]
#
# With no LOOP_SOURCE the saft_pixel_loop.sv of DESIGN_JSON (default design.json) is used. ECO_UNIT_BUILD
# sets the output folder (default build/eco-checks/unit).
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "ECO UNIT FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done

design=${DESIGN_JSON:-design.json}
loop=${1:-}
if [ -z "$loop" ]; then
  [ -r "$design" ] || fail "cannot read $design"
  loop=$(python3 - "$design" <<'EOF'
import json
import sys

found = [name for name in json.load(open(sys.argv[1]))["files"] if name.endswith("/saft_pixel_loop.sv")]
if len(found) != 1:
    sys.exit(f"{sys.argv[1]} lists {len(found)} files saft_pixel_loop.sv")
print(found[0])
EOF
) || fail "cannot find the pixel loop in $design"
fi
[ -f "$loop" ] || fail "$loop not found"
bench=tests/eco/saft_pixel_loop_tb.sv
[ -f "$bench" ] || fail "$bench not found"

out=${ECO_UNIT_BUILD:-build/eco-checks/unit}
mkdir -p "$out"
rm -f "$out/unit.vvp" "$out/sim.log"
echo "eco unit: $loop"

if ! iverilog -g2012 -s saft_pixel_loop_tb -o "$out/unit.vvp" "$bench" "$loop" >"$out/compile.log" 2>&1; then
  head -20 "$out/compile.log"
  fail "compile error, see $out/compile.log"
fi

timeout "${ECO_UNIT_TIMEOUT:-120}" vvp -n "$out/unit.vvp" >"$out/sim.log" 2>&1
status=$?
grep -m5 'MISMATCH' "$out/sim.log"
grep '^ECO UNIT pass\|^ECO UNIT [0-9]' "$out/sim.log"
[ "$status" = 124 ] && fail "time-out after ${ECO_UNIT_TIMEOUT:-120} s"
if [ "$status" != 0 ] || ! grep -q '^ECO UNIT PASS$' "$out/sim.log" || grep -q '^ECO UNIT FAIL' "$out/sim.log"; then
  grep -m1 '^ECO UNIT FAIL' "$out/sim.log" || echo "no verdict in $out/sim.log"
  fail "vvp exit status $status, see $out/sim.log"
fi
echo "ECO UNIT PASS: $loop"
