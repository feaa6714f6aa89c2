#!/bin/sh
set -u
work=${1:-build/flow/checks}
platform=$FLOW_HOME/platforms/ihp-sg13g2
mkdir -p "$work"

netlist() {
    loads=$1
    {
        echo "module fanout_case(clk, rst_n, d, y);"
        echo "  input clk; input rst_n; input d; output [$((loads - 1)):0] y;"
        echo "  wire q; wire q_buffered; wire q_inverted;"
        echo "  sg13g2_dfrbpq_1 \\u_block.source_reg  (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(q));"
        echo "  sg13g2_buf_1 u_buffer (.A(q), .X(q_buffered));"
        echo "  sg13g2_inv_1 u_inverter (.A(q_buffered), .Y(q_inverted));"
        index=0
        while [ $index -lt "$loads" ]; do
            echo "  sg13g2_nand2_1 u_load_$index (.A(q_inverted), .B(d), .Y(y[$index]));"
            index=$((index + 1))
        done
        echo "endmodule"
    }
}

status=0
netlist 17 > "$work/fanout_over.v"
if python3 scripts/fanout.py "$work/fanout_over.v" --liberty "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib" > "$work/fanout_over.log" 2>&1; then
    echo "fanout_test: 17 loads passed, a failure was expected"
    status=1
elif grep -q "17 u_block.source_reg" "$work/fanout_over.log"; then
    echo "fanout_test: 17 loads fail as expected"
else
    echo "fanout_test: 17 loads failed for another reason"
    cat "$work/fanout_over.log"
    status=1
fi

netlist 16 > "$work/fanout_limit.v"
if python3 scripts/fanout.py "$work/fanout_limit.v" --liberty "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib" > "$work/fanout_limit.log" 2>&1; then
    echo "fanout_test: 16 loads pass as expected"
else
    echo "fanout_test: 16 loads failed"
    cat "$work/fanout_limit.log"
    status=1
fi

printf 'module broken(a);\n  input a;\n  sg13g2_nand2_1 u (.A(a) .Y();\nendmodule\n' > "$work/fanout_broken.v"
if python3 scripts/fanout.py "$work/fanout_broken.v" --liberty "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib" > "$work/fanout_broken.log" 2>&1; then
    echo "fanout_test: an unreadable netlist passed"
    status=1
else
    echo "fanout_test: an unreadable netlist fails as expected"
fi
exit $status
