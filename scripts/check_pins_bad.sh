#!/bin/bash
# The pin check on edited copies of a LEF that passes it, each of which it must refuse
#
# scripts/check_pins_bad.sh LEF OUT
set -u
lef=$1
out=$2
here=$(dirname "$0")
document=$here/../doc/integration.rst

if ! python3 "$here/check_pins.py" "$lef" "$document" > /dev/null 2>&1; then
  echo "check_pins_bad: $lef does not pass the pin check to begin with" >&2
  exit 1
fi
mkdir -p "$out"
status=0

refuse() {
  local name=$1 expect=$2 edited=$3
  local log="$out/$name.log"
  if cmp -s "$lef" "$edited"; then
    echo "check_pins_bad: the edit for $name changed nothing" >&2
    exit 1
  fi
  if python3 "$here/check_pins.py" "$edited" "$document" > "$log" 2>&1; then
    echo "FAIL  $name: the check passed"
    status=1
  elif ! grep '^FAIL' "$log" | grep -F -q "$expect"; then
    echo "FAIL  $name: the check failed without naming $expect"
    status=1
  else
    echo "PASS  $name: refused"
    grep '^FAIL' "$log" | grep -F "$expect" | head -n 2 | sed 's/^/      /'
  fi
}

# img_data[3] moved one routing track (0.48 um) east along its edge
python3 - "$lef" "$out/moved.lef" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("  PIN img_data[3]\n")
end = text.index("  END img_data[3]\n", start)
def shift(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
    return f"RECT {x0 + 0.48:.3f} {y0:.3f} {x1 + 0.48:.3f} {y1:.3f} ;"
body = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", shift, text[start:end])
open(sys.argv[2], "w").write(text[:start] + body + text[end:])
PY
refuse moved-pin "img_data[3]" "$out/moved.lef"

# rst_n on Metal3 instead of its layer
sed '/^  PIN rst_n$/,/^  END rst_n$/ s/LAYER Metal2 ;$/LAYER Metal3 ;/' "$lef" > "$out/layer.lef"
refuse layer rst_n "$out/layer.lef"

# The outline one site (0.48 um) wider
python3 - "$lef" "$out/wider.lef" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"SIZE (\S+) BY", lambda m: f"SIZE {float(m.group(1)) + 0.48:.3f} BY", text, count=1)
open(sys.argv[2], "w").write(text)
PY
refuse wider outline "$out/wider.lef"

if [ "$status" = 0 ]; then
  echo "CHECK PINS BAD PASS: 3 of 3 edited copies refused"
else
  echo "CHECK PINS BAD FAIL"
fi
exit $status
