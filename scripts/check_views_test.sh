#!/bin/sh
set -u
work=$1
lef=$2
def=$3
out=${4:-build/flow/checks/views}
design=${FLOW_DESIGN:-jerome_wfs}
mkdir -p "$out"
status=0

# copies of the good views, each with one fault
fresh() {
    rm -rf "$out/$1"
    mkdir -p "$out/$1"
    cp "$work"/ports_*.txt "$out/$1/"
    cp "$lef" "$out/$1/$design.lef"
}

expect() {
    name=$1
    pattern=$2
    if python3 scripts/check_views.py --design "$design" --work "$out/$name" --lef "$out/$name/$design.lef" --def "$def" \
        --report "$out/$name/report.txt" > "$out/$name/log.txt" 2>&1; then
        if [ "$pattern" = pass ]; then
            echo "check_views_test: $name passes as expected"
        else
            echo "check_views_test: $name passed, a failure was expected"
            status=1
        fi
    elif [ "$pattern" != pass ] && grep -q "$pattern" "$out/$name/log.txt"; then
        echo "check_views_test: $name fails as expected"
    else
        echo "check_views_test: $name gave an unexpected result"
        tail -5 "$out/$name/log.txt"
        status=1
    fi
}

fresh good
expect good pass

# a hand-off budget 5 ps off at one port
fresh budget
awk '$1 == "rec_data[3]" { $2 = $2 - 0.005 } { print }' "$work/ports_func_slow_handoff.txt" > "$out/budget/ports_func_slow_handoff.txt"
expect budget "FAIL: constraints func slow: rec_data\[3\] setup"

# a port that the hand-off constraints lose
fresh lost
grep -v "^pix_valid " "$work/ports_shift_fast_handoff.txt" > "$out/lost/ports_shift_fast_handoff.txt"
expect lost "FAIL: constraints shift fast: ports differ"

# a model whose clock-to-output is 50 ps off, more than twice the check's 20 ps, so that it fails
# whatever the model's own difference within them (30 ps passed on the derivative of run 108, whose
# model read 10.7 ps short there)
fresh model
awk '$1 == "raw_out_data[0]" { $2 = $2 + 0.050 } { print }' "$work/ports_func_fast_model.txt" > "$out/model/ports_func_fast_model.txt"
expect model "FAIL: model fast: raw-frame output, clock to output"

# an unreadable slack line
fresh garbled
echo "pix_sof 1.0" >> "$out/garbled/ports_func_slow_source.txt"
expect garbled "unreadable line"

# a pin moved by a micron in the abstract
fresh pin
awk '/PIN rec_ready/ { inside = 1 } inside && /^ *RECT / { $2 = $2 + 1; $4 = $4 + 1; inside = 0 } { print }' "$lef" > "$out/pin/$design.lef"
expect pin "FAIL: pin rec_ready"

# an abstract without the Via2 obstruction
fresh cut
awk '/LAYER Via2 ;/ && obstruction { skip = 2 } /^  OBS/ { obstruction = 1 } skip > 0 { skip--; next } { print }' "$lef" > "$out/cut/$design.lef"
expect cut "without an obstruction: \['Via2'\]"

# an abstract that blocks TopMetal2
fresh top
awk '/^  OBS/ { print; print "    LAYER TopMetal2 ;"; print "     RECT  0 0 10 10 ;"; next } { print }' "$lef" > "$out/top/$design.lef"
expect top "blocks TopMetal2"

# a missing model file
fresh missing
rm "$out/missing/ports_func_slow_model.txt"
expect missing "No such file"

exit $status
