#!/bin/sh
# the SRAM input check on a copy of a netlist in which one matrix bank's host request register is
# reset by the synchronizer's asynchronous output again: it must fail on that register
set -u
netlist=$1
work=$2
shift 2
mkdir -p "$work"

python3 - "$netlist" "$work/moved_reset.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
synchronizer = re.search(r"\\u_reset_core\.stage2\S*\s*\(\s*\.Q\(([^)]*)\)", text)
register = re.search(r"(\\g_mode\[0\]\.u_mode_mac\.host_pending\S*\s*\([^;]*?\.RESET_B\()([^)]*)(\))", text)
if not synchronizer or not register:
    sys.exit("sram_inputs_test: the synchronizer or the host request register is not in the netlist")
start, end = register.span(2)
open(sys.argv[2], "w").write(text[:start] + synchronizer.group(1).strip() + text[end:])
PY
[ $? -eq 0 ] || exit 1

if python3 scripts/sram_inputs.py "$work/moved_reset.v" "$@" --report "$work/moved_reset.txt" > "$work/moved_reset.log" 2>&1; then
    echo "sram_inputs_test: FAIL, the moved reset passed"
    exit 1
elif grep -q "FAIL g_mode\[0\].u_mode_mac.host_pending.* u_reset_core.stage2" "$work/moved_reset.txt"; then
    echo "sram_inputs_test: pass, the moved reset was found"
else
    echo "sram_inputs_test: FAIL, see $work/moved_reset.log"
    exit 1
fi
