#!/bin/sh
# AXI4-Lite handshakes across rst_dec_n in a timed simulation of the generic gate netlist.
# The argument names a design description, release 2.2's by default.
set -u
cd "$(dirname "$0")/.."

design=${1:-build/g8533_2_2/design.json}
build=${AXIL_TIMING_OUT:-build/tb/axil_reset_timing}
mkdir -p "$build"
rm -f "$build/lzxd_gates.v" "$build/sim.vvp" "$build/run.log"

for tool in python3 yosys iverilog vvp; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "AXIL RESET TIMING FAIL: $tool is not on PATH"
        exit 1
    fi
done

# Sources from the design description, models of the macros and kit cells from the tree
sources=$(python3 -c '
import json, sys
print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || {
    echo "AXIL RESET TIMING FAIL: $design gives no file list"
    exit 1
}
models="$(ls rtl/macro_models/*.sv) tb/reset_check_cells.v"

# Synthesis
start=$(date +%s)
if ! TIMED_MODELS="$models" TIMED_SOURCES="$sources" TIMED_NETLIST="$build/lzxd_gates.v" \
        yosys -q -l "$build/yosys.log" -c tests/timed/axil_reset_timing.tcl > /dev/null 2>&1 \
        || [ ! -s "$build/lzxd_gates.v" ]; then
    tail -20 "$build/yosys.log"
    echo "AXIL RESET TIMING FAIL: synthesis of $design failed"
    exit 1
fi
synthesized=$(date +%s)

# Simulation
if ! iverilog -g2012 -o "$build/sim.vvp" -s axil_reset_timing_tb $models "$build/lzxd_gates.v" \
        tests/timed/axil_reset_timing_tb.sv > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "AXIL RESET TIMING FAIL: the netlist and testbench do not build in Icarus Verilog"
    exit 1
fi
compiled=$(date +%s)

timeout 900 vvp -n "$build/sim.vvp" > "$build/run.log" 2>&1
status=$?
finished=$(date +%s)
grep '^AXIL_TIMING' "$build/run.log"
grep -i 'fatal\|error' "$build/run.log"
echo "Synthesis $((synthesized - start)) s, compile $((compiled - synthesized)) s, simulation $((finished - compiled)) s"

summary=$(grep '^AXIL_TIMING END' "$build/run.log")
if [ $status -ne 0 ] || [ -z "$summary" ]; then
    echo "AXIL RESET TIMING FAIL: the simulation of $design did not finish (exit $status)"
    exit 1
fi
if ! echo "$summary" | grep -q ' 0 failed, 0 failures$'; then
    echo "AXIL RESET TIMING FAIL: $design, ${summary#AXIL_TIMING END }"
    exit 1
fi
echo "AXIL RESET TIMING PASS: $design, ${summary#AXIL_TIMING END }"
