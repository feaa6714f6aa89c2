#!/bin/sh
set -u
work=${1:-build/flow/checks/top_metal}
python=${PYTHON_EXE:-python3}
mkdir -p "$work"
status=0

# a small layout with a TopMetal1 strap, and a copy with a TopMetal2 line one level down
"$python" - "$work" <<'PY'
import sys
import klayout.db as db
for name, layer in (("clean", 126), ("strap", 134)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("jerome_wfs")
    child = layout.create_cell("strap")
    child.shapes(layout.layer(layer, 0)).insert(db.Box(0, 0, 60000, 1640))
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Point(1000, 1000))))
    layout.write(f"{sys.argv[1]}/{name}.gds")
PY

if "$python" scripts/check_top_metal.py "$work/clean.gds" > "$work/clean.log" 2>&1; then
    echo "check_top_metal_test: TopMetal1 only passes as expected"
else
    echo "check_top_metal_test: TopMetal1 only failed"
    cat "$work/clean.log"
    status=1
fi

if "$python" scripts/check_top_metal.py "$work/strap.gds" > "$work/strap.log" 2>&1; then
    echo "check_top_metal_test: a TopMetal2 line passed, a failure was expected"
    status=1
elif grep -q "FAIL: 1 TopMetal2 shapes" "$work/strap.log"; then
    echo "check_top_metal_test: a TopMetal2 line fails as expected"
else
    echo "check_top_metal_test: a TopMetal2 line failed for another reason"
    cat "$work/strap.log"
    status=1
fi

if "$python" scripts/check_top_metal.py "$work/missing.gds" > "$work/missing.log" 2>&1; then
    echo "check_top_metal_test: a missing GDS passed"
    status=1
else
    echo "check_top_metal_test: a missing GDS fails as expected"
fi
exit $status
