#!/bin/sh
set -u
flow=${1:-build/flow}
work=${2:-build/flow/checks/route}
status=0

python3 scripts/check_route.py "$flow" > "$work.good.log" 2>&1 || { echo "check_route_test: $flow does not pass"; cat "$work.good.log"; exit 1; }

# a copy of the reports, damaged one way at a time
damaged() {
    rm -rf "$work/$1"
    mkdir -p "$work/$1/reports"
    cp "$flow/reports/route_drc.rpt" "$flow/reports/unrouted.txt" "$flow/reports/final_timing.txt" "$work/$1/reports/"
}
expect_fail() {
    name=$1 message=$2
    if python3 scripts/check_route.py "$work/$name" --pending "$work/$name/pending" > "$work/$name.log" 2>&1; then
        echo "check_route_test: $name passed, a failure was expected"
        status=1
    elif grep -q -- "$message" "$work/$name.log"; then
        echo "check_route_test: $name fails as expected"
    else
        echo "check_route_test: $name failed without '$message'"
        cat "$work/$name.log"
        status=1
    fi
}

# a short on Metal2
damaged drc
printf 'violation type: Short\n\tsrcs: net_a net_b\n\tbbox = ( 10, 10 ) - ( 11, 11 ) on Layer Metal2\n' > "$work/drc/reports/route_drc.rpt"
: > "$work/drc/pending"
expect_fail drc "FAIL: route_drc"

# one net left without a wire
damaged open
printf 'unrouted nets 1\nu_frame_ctrl.frame_start\n' > "$work/open/reports/unrouted.txt"
: > "$work/open/pending"
expect_fail open "FAIL: route_open"

# negative setup slack, not listed, then listed
damaged setup
sed -i 's/^worst slack max .*/worst slack max -0.012/' "$work/setup/reports/final_timing.txt"
printf 'jerome_wfs:slack  listed for the signoff item only\n' > "$work/setup/pending"
expect_fail setup "FAIL: flow_setup"
printf 'flow_setup  -0.012 ns at the slow corner\n' > "$work/setup/pending"
if python3 scripts/check_route.py "$work/setup" --pending "$work/setup/pending" > "$work/setup_listed.log" 2>&1; then
    echo "check_route_test: listed setup miss passes as expected"
else
    echo "check_route_test: listed setup miss failed"
    status=1
fi

# a report without its hold figures
damaged report
sed -i '/worst slack min/d' "$work/report/reports/final_timing.txt"
: > "$work/report/pending"
expect_fail report "no worst slack min"

exit $status
