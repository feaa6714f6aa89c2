#!/bin/sh
set -u
good=${1:-build/flow/placed.def}
work=${2:-build/flow/checks}
mkdir -p "$work"
status=0

expect_fail() {
    name=$1 message=$2
    if python3 scripts/check_floorplan.py "$work/$name.def" > "$work/$name.log" 2>&1; then
        echo "check_floorplan_test: $name passed, a failure was expected"
        status=1
    elif grep -q -- "$message" "$work/$name.log"; then
        echo "check_floorplan_test: $name fails as expected"
    else
        echo "check_floorplan_test: $name failed without '$message'"
        status=1
    fi
}

python3 scripts/check_floorplan.py "$good" > "$work/good.log" 2>&1 || { echo "check_floorplan_test: $good does not pass"; cat "$work/good.log"; exit 1; }

# one SRAM turned R90
python3 - "$good" "$work/turned.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(- \S+ RM_IHPSG13\S+ \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \)) (N|FS)", r"\1 W", text, count=1)
open(sys.argv[2], "w").write(text)
PY
expect_fail turned "only R0 and MX are allowed"

# a pixel pin moved to the north edge
python3 - "$good" "$work/pin.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
def move(match):
    return match.group(1) + f"PLACED ( 100000 {die[3]} )"
text = re.sub(r"(- pix_valid [^;]*?)PLACED \( -?\d+ -?\d+ \)", move, text, count=1)
open(sys.argv[2], "w").write(text)
PY
expect_fail pin "pin pix_valid is on the top edge"

# a strap on TopMetal2
python3 - "$good" "$work/layer.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(\n\s+(?:\+ ROUTED|NEW) )TopMetal1", r"\1TopMetal2", text, count=1)
open(sys.argv[2], "w").write(text)
PY
expect_fail layer "on TopMetal2"

# one scan input cut from its chain
python3 - "$good" "$work/chain.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r" \( (\S+) SCD \)", "", text, count=1)
open(sys.argv[2], "w").write(text)
PY
expect_fail chain "scan flops are on no chain"

# a cell pushed into a halo
python3 - "$good" "$work/halo.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
sram = re.search(r"- \S+ RM_IHPSG13\S+ \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", text)
x, y = int(sram.group(1)), int(sram.group(2))
text = re.sub(r"(- \S+ sg13g2_inv_1 \+ PLACED \( )-?\d+ -?\d+( \))", rf"\g<1>{x} {y - 20000}\2", text, count=1)
open(sys.argv[2], "w").write(text)
PY
expect_fail halo "within the halo"

# a matrix bank moved off its tile
python3 - "$good" "$work/tile.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(- \S*g_mode\S+ RM_IHPSG13\S+ \+ (?:FIXED|PLACED|FIRM) \( -?\d+ )(-?\d+)",
              lambda match: match.group(1) + str(int(match.group(2)) + 100000), text, count=1)
open(sys.argv[2], "w").write(text)
PY
expect_fail tile "its tile (column"

# a DEF cut short
head -c 200000 "$good" > "$work/short.def"
expect_fail short "cannot check"

exit $status
