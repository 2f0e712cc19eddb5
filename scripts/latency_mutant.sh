#!/usr/bin/env bash
# Shows that the pixel latency check fails on a late bank write: scripts/latency_mutant.sh
#
# The RTL is copied to build/latency_mutant and the pixel loop's bank write is delayed there, never
# in rtl/. A write one cycle late takes 5 cycles, which the limit allows, so it must pass the latency
# check with a worst figure of 5. A write two cycles late takes 6, and the loop run must fail with the
# latency message. A case that claims a focused record but sends none must fail as nothing followed.
# Exits 0 only when all three hold.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "LATENCY MUTANT FAIL: $*"
  exit 1
}

out=build/latency_mutant
loop=rtl/saft_pixel_loop.sv
grep -q '^  assign bank_write_enable = sum_valid;$' "$loop" || fail "$loop has no bank write from sum_valid"

# Scratch copies of the RTL, one for each delay
for delay in 1 2; do
  rm -rf "$out/delay$delay"
  mkdir -p "$out/delay$delay/rtl"
  cp rtl/*.sv "$out/delay$delay/rtl/" || fail "cannot copy the RTL"
done

# One cycle: the write port takes the held sum
sed -i -e 's/^  assign bank_write_enable = sum_valid;$/  assign bank_write_enable = held_valid;/' \
  -e 's/^  assign bank_write_address = sum_address;$/  assign bank_write_address = held_address;/' \
  -e 's/^  assign bank_write_data = sum;$/  assign bank_write_data = held_sum;/' \
  "$out/delay1/$loop"

# Two cycles: one more register behind the held sum
sed -i -e '/^  assign bank_write_enable = sum_valid;$/c\
  logic        late_valid;\
  logic [9:0]  late_address;\
  logic [31:0] late_sum;\
\
  always_ff @(posedge clk or negedge rst_n) begin\
    if (!rst_n)\
      late_valid <= 1'"'"'b0;\
    else\
      late_valid <= held_valid;\
  end\
\
  always_ff @(posedge clk) begin\
    late_address <= held_address;\
    late_sum <= held_sum;\
  end\
\
  assign bank_write_enable = late_valid;\
  assign bank_write_address = late_address;\
  assign bank_write_data = late_sum;' \
  -e '/^  assign bank_write_address = sum_address;$/d' \
  -e '/^  assign bank_write_data = sum;$/d' \
  "$out/delay2/$loop"

grep -q '^  assign bank_write_enable = held_valid;$' "$out/delay1/$loop" \
  && ! grep -q '^  assign bank_write_[a-z]* = sum' "$out/delay1/$loop" || fail "the one-cycle delay was not applied"
grep -q '^  assign bank_write_enable = late_valid;$' "$out/delay2/$loop" \
  && ! grep -q '^  assign bank_write_[a-z]* = sum' "$out/delay2/$loop" || fail "the two-cycle delay was not applied"
for delay in 1 2; do
  echo "delay $delay:"
  diff "$loop" "$out/delay$delay/$loop" | sed 's/^/  /'
done

# Loop run on each copy
for delay in 1 2; do
  LATENCY_RTL="$(ls "$out/delay$delay"/rtl/*.sv)" LATENCY_BUILD="$out/delay$delay/build" \
    scripts/pixel_latency.sh loop >"$out/delay$delay/latency.log" 2>&1
  echo "delay $delay: exit $?, $(grep -m1 '^loop:' "$out/delay$delay/latency.log")"
done

log1=$out/delay1/build/run.loop.log
log2=$out/delay2/build/run.loop.log
[ -f "$log1" ] && [ -f "$log2" ] || fail "a loop run left no log, see $out/delay*/latency.log"
grep -m1 'BENCH FAIL\|^BENCH PASS' "$log1" | sed 's/^/delay 1 bench: /'
grep -m1 'BENCH FAIL\|^BENCH PASS' "$log2" | sed 's/^/delay 2 bench: /'
grep -q '^pixel latency: worst 5 cycles' "$log1" || fail "a write one cycle late is not measured at 5 cycles"
grep -q '^LATENCY PASS loop' "$log1" || fail "a write one cycle late, within the limit, fails the latency check"
grep -m1 '^LATENCY FAIL loop: .* first: pixel latency: ' "$log2" || fail "a write two cycles late passes the latency check"

# A focused record claimed, none sent
empty=$out/empty
rm -rf "$empty"
mkdir -p "$empty/tests/cases"
printf '%s\n' 0b00000300000000 3000000000000001 1000000000000000 >"$empty/tests/cases/empty.cmd.hex"
echo 00000 >"$empty/tests/cases/empty.rec.hex"
echo 80000000000000000 >"$empty/tests/cases/empty.img.hex"
(cd "$empty" && timeout 60 ../delay1/build/obj/Vsaft_latency_tb +test=empty +period_ns=10 >run.log 2>&1)
grep -m1 '^LATENCY FAIL empty: .* first: no contribution followed' "$empty/run.log" \
  || fail "a run with a focused record and nothing followed passes the latency check"
echo "LATENCY MUTANT PASS: 5 cycles pass, 6 cycles and an empty run fail"
