#!/usr/bin/env bash
# Shows that the clock gate probe fails on copies of the RTL with a narrowed gate enable: scripts/gate_probe_bad.sh
#
# Each copy is made in GATE_BAD_BUILD (default build/gate_probe_bad), never in rtl/, and the probe runs
# GATE_BAD_RUN (default workload) on it with GATE_JOBS threads. Exits 0 only when the probe fails on every
# copy with the violation expected of it.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "GATE PROBE BAD FAIL: $*"
  exit 1
}

out=${GATE_BAD_BUILD:-build/gate_probe_bad}
run=${GATE_BAD_RUN:-workload}

# Copies: name, file, enable text, narrowed text, expected violation
names=(landing pointer reading issue column_start)
files=(saft_pixel_loop.sv saft_drain.sv saft_drain.sv saft_lane.sv saft_sequencer.sv)
befores=(
  "accept_read || read_valid || read_landing || data_valid"
  ".enable      (push && write_pointer == 1'(e)),"
  ".enable      (drain_accept || reading),"
  ".enable      (issue_valid || front_valid_any),"
  ".enable      (advance && column_change),"
)
afters=(
  "accept_read || read_valid || data_valid"
  ".enable      (push),"
  ".enable      (drain_accept),"
  ".enable      (front_valid_any),"
  ".enable      (phase == FOCUS && column_change),"
)
expects=(
  'GATE VIOLATION u_lane\[[0-3]\]\.u_unit\.u_loop_gate cycle [0-9]*: read_landing is 1 with the enable low'
  'GATE VIOLATION u_drain\.u_entry\[[01]\]\.u_gate cycle [0-9]*: u_entry\[[01]\]\.[a-z_]* changed without its load'
  'GATE VIOLATION u_drain\.u_read_gate cycle [0-9]*: [a-z_]* loads (.*read_now) with the enable low'
  'GATE VIOLATION u_lane\[[0-3]\]\.u_unit\.u_front_gate cycle [0-9]*: issue_valid is 1 with the enable low'
  'GATE VIOLATION u_sequencer\.u_column_gate cycle [0-9]*: issue_[a-z]* loads (advance and column_change) with the enable low'
)

# Narrowed copies
for index in "${!names[@]}"; do
  name=${names[$index]}
  file=rtl/${files[$index]}
  copy=$out/$name/rtl/${files[$index]}
  [ "$(grep -cF -- "${befores[$index]}" "$file")" = 1 ] || fail "$name: $file has not exactly one '${befores[$index]}'"
  rm -rf "${out:?}/$name"
  mkdir -p "$out/$name/rtl"
  text=$(<"$file")
  printf '%s\n' "${text/"${befores[$index]}"/"${afters[$index]}"}" >"$copy"
  grep -qF -- "${afters[$index]}" "$copy" && ! grep -qF -- "${befores[$index]}" "$copy" \
    || fail "$name: the narrowing was not applied"
  echo "$name:"
  diff "$file" "$copy" | sed 's/^/  /'
done

# Probe on each copy
missed=()
for index in "${!names[@]}"; do
  name=${names[$index]}
  GATE_RTL="$out/$name/rtl/${files[$index]}" GATE_BUILD="$out/$name/probe" scripts/gate_probe.sh "$run" \
    >"$out/$name/probe.log" 2>&1
  status=$?
  log=$out/$name/probe/run.$run.log
  found=$(grep -m1 -- "${expects[$index]}" "$log" 2>/dev/null)
  echo "$name: probe exit $status, $(grep -m1 '^GATE PROBE' "$out/$name/probe.log" || echo 'no probe verdict')"
  echo "  ${found:-expected violation not found}"
  if [ "$status" = 0 ] || [ -z "$found" ] || ! grep -q '^GATE PROBE FAIL' "$out/$name/probe.log"; then
    missed+=("$name")
  fi
done
[ "${#missed[@]}" = 0 ] || fail "the probe did not fail as expected on ${missed[*]}, see $out"
echo "GATE PROBE BAD PASS: the probe failed on all ${#names[@]} narrowed copies"
