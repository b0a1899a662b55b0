#!/bin/sh
# Scan shift simulation
set -eu

netlist=${1:-build/zws_top/6_final.v}
chains=${2:-build/zws_top/5_cts.chains}
work=${3:-build/backend/scan_shift}
order=${4:-${chains%.chains}.chain_order}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell

fail() {
    echo "scan_shift: FAIL: $*"
    exit 1
}

# Check the inputs and tools
command -v iverilog >/dev/null || fail "iverilog is not installed"
command -v vvp >/dev/null || fail "vvp is not installed"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains" ] || fail "no chain report $chains"
[ -f "$order" ] || fail "no chain order $order"
[ -d "$cells" ] || fail "no cell models in $cells"
mkdir -p "$work"
echo "scan_shift: netlist $netlist, chains from $chains and $order"

# Read the chain lengths and polarities
awk '$1 == "chain" { print $2, $3, ($4 == "inverted" ? 1 : $4 == "true" ? 0 : "bad") }' "$chains" > "$work/lengths"
count=$(wc -l < "$work/lengths")
[ "$count" -eq 24 ] || fail "$chains lists $count chains, not 24"
awk '$1 != NR - 1 || $2 !~ /^[0-9]+$/ || $2 < 1 || $3 == "bad" { exit 1 }' "$work/lengths" \
    || fail "$chains has a chain line out of order, without a length or without a polarity"

# Check the order list against the lengths
awk '$2 != "latch" { print $1, $2, $3 }' "$order" > "$work/flops"
awk 'NR == FNR { length_of[$1] = $2; next }
     $1 !~ /^[0-9]+$/ || !($1 in length_of) || $2 != ++seen[$1] || $2 > length_of[$1] { bad = 1; exit }
     END { if (!bad) for (chain in length_of) if (seen[chain] != length_of[chain]) bad = 1; exit bad }' \
    "$work/lengths" "$work/flops" \
    || fail "$order does not list the flops of $chains in sequence"
echo "scan_shift: $(wc -l < "$work/flops") flops and $(awk '$2 == "latch"' "$order" | wc -l) lockup latches in 24 chains"

# Make cell models for every Vt flavour from the kit's RVT models, with
# the primitives once and 10 ps on each register output, so that a
# register behind more clock buffers does not see its neighbour's new
# value in the same time step
cat "$cells"/asap7sc7p5t_*_RVT_TT_*.v \
    | sed -E 's/^([[:space:]]*)buf \((QN?),/\1buf #(0.01) (\2,/' > "$work/cells_R.v"
for flavour in L SL; do
    sed -e '/^primitive/,/^endprimitive/d' \
        -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavour/g" "$work/cells_R.v" > "$work/cells_$flavour.v"
done

# Take the project's SRAM models
models=""
for model in tb/models/fakeram*.sv; do
    [ -f "$model" ] || fail "no SRAM models in tb/models"
    models="$models $model"
done

# List the top-level inputs that the bench ties low
awk '
    /^module zws_top/ { inside = 1 }
    inside && /^[[:space:]]*input/ {
        line = $0
        sub(/^[[:space:]]*input[[:space:]]*/, "", line)
        sub(/;.*/, "", line)
        n = split(line, words, /[[:space:]]+/)
        print words[n]
    }
    inside && /^endmodule/ { exit }
' "$netlist" | sed 's/^\\//' > "$work/inputs"
[ -s "$work/inputs" ] || fail "found no inputs of zws_top in $netlist"
for port in clk_core clk_rrb clk_reg rst_core_n rst_rrb_n rst_reg_n scan_en test_mode scan_in; do
    grep -qx "$port" "$work/inputs" || fail "zws_top in $netlist has no input $port"
done

# Write the bench, which fills every chain and then keeps shifting for a
# window in which each scan_out bit and every flop state are compared, so
# that two flops in each other's place also fail
longest=$(awk 'BEGIN { m = 0 } $2 > m { m = $2 } END { print m }' "$work/lengths")
window=64
cycles=$((longest + window + 1))
{
    echo '`timescale 1ns/10ps'
    echo 'module scan_shift_bench;'
    echo "    localparam int CYCLES = $cycles;"
    echo "    localparam int LONGEST = $longest;"
    echo '    int length [24];'
    echo '    logic inverted [24];'
    echo '    logic clock = 1'"'"'b0;'
    echo '    logic [23:0] scan_in;'
    echo '    wire [23:0] scan_out;'
    echo '    logic pattern [24][CYCLES];'
    echo '    int out_errors [24];'
    echo '    int order_errors [24];'
    echo '    int errors = 0;'
    echo '    int seed = 1;'
    echo '    always #5 clock = ~clock;'
    echo '    zws_top dut ('
    grep -vxE 'clk_core|clk_rrb|clk_reg|rst_core_n|rst_rrb_n|rst_reg_n|scan_en|test_mode|scan_in' "$work/inputs" \
        | awk '{ printf "        .%s('"'"'0),\n", $1 }'
    echo '        .clk_core(clock), .clk_rrb(clock), .clk_reg(clock),'
    echo '        .rst_core_n(1'"'"'b1), .rst_rrb_n(1'"'"'b1), .rst_reg_n(1'"'"'b1),'
    echo '        .scan_en(1'"'"'b1), .test_mode(1'"'"'b1),'
    echo '        .scan_in(scan_in), .scan_out(scan_out));'
    echo
    echo '    // Compare one flop output with the bit shifted into its position'
    echo '    task automatic check_flop(input int chain, input int position, input int edges, input logic value);'
    echo '        logic expected;'
    echo '        expected = pattern[chain][edges - position] ^ position[0];'
    echo '        if (value !== expected) begin'
    echo '            if (errors < 20)'
    echo '                $display("scan_shift: chain %0d flop %0d after %0d shifts: QN %b, expected %b", chain, position, edges, value, expected);'
    echo '            errors++;'
    echo '            order_errors[chain]++;'
    echo '        end'
    echo '    endtask'
    echo
    echo '    task automatic check_order(input int edges);'
    awk '{ name = $3; gsub(/\\/, "", name); printf "        check_flop(%d, %d, edges, dut.\\%s .QN);\n", $1, $2, name }' "$work/flops"
    echo '    endtask'
    echo
    echo '    initial begin'
    awk '{ printf "        length[%d] = %d;\n        inverted[%d] = %d;\n", $1, $2, $1, $3 }' "$work/lengths"
    echo '        for (int chain = 0; chain < 24; chain++) begin'
    echo '            out_errors[chain] = 0;'
    echo '            order_errors[chain] = 0;'
    echo '            for (int cycle = 0; cycle < CYCLES; cycle++)'
    echo '                pattern[chain][cycle] = $random(seed) & 1;'
    echo '            scan_in[chain] = pattern[chain][0];'
    echo '        end'
    echo '        for (int edges = 1; edges < CYCLES; edges++) begin'
    echo '            @(negedge clock);'
    echo '            for (int chain = 0; chain < 24; chain++) begin'
    echo '                if (edges >= length[chain]) begin'
    echo '                    logic expected;'
    echo '                    expected = pattern[chain][edges - length[chain]] ^ inverted[chain];'
    echo '                    if (scan_out[chain] !== expected) begin'
    echo '                        if (errors < 20)'
    echo '                            $display("scan_shift: chain %0d after %0d shifts: scan_out %b, expected %b", chain, edges, scan_out[chain], expected);'
    echo '                        errors++;'
    echo '                        out_errors[chain]++;'
    echo '                    end'
    echo '                end'
    echo '                scan_in[chain] = pattern[chain][edges];'
    echo '            end'
    echo '            if (edges >= LONGEST)'
    echo '                check_order(edges);'
    echo '            if (edges % 200 == 0) begin'
    echo '                $display("scan_shift: %0d of %0d shifts", edges, CYCLES - 1);'
    echo '                $fflush;'
    echo '            end'
    echo '        end'
    echo '        for (int chain = 0; chain < 24; chain++)'
    echo '            $display("scan_shift: chain %0d, %0d flops, %0d scan_out bits compared, %0d mismatches at scan_out, %0d at flops",'
    echo '                chain, length[chain], CYCLES - length[chain], out_errors[chain], order_errors[chain]);'
    echo '        $display("scan_shift: %0d mismatches", errors);'
    echo '        if (errors == 0) $display("scan_shift: bench passed");'
    echo '        $finish;'
    echo '    end'
    echo 'endmodule'
} > "$work/bench.sv"

# Compile and run
echo "scan_shift: compiling, $((cycles - 1)) shifts a chain, flop states compared over the last $((window + 1))"
iverilog -g2012 -o "$work/bench.vvp" -s scan_shift_bench \
    "$work/bench.sv" "$netlist" "$work/cells_R.v" "$work/cells_L.v" "$work/cells_SL.v" $models \
    > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "compilation failed"; }
echo "scan_shift: simulating"
rm -f "$work/status"
{ vvp -n "$work/bench.vvp" 2>&1; echo $? > "$work/status"; } | tee "$work/run.log"
[ "$(cat "$work/status" 2>/dev/null)" = 0 ] || fail "simulation stopped"
grep -q "^scan_shift: bench passed$" "$work/run.log" || fail "chains do not shift as $chains and $order state"
echo "scan_shift: PASS"
