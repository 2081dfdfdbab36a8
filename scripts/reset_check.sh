#!/bin/sh
# Four-state reset check of lzxd in Icarus Verilog. Extra arguments go to iverilog
# (for example -DSKIP_DIV_SYNC, which must make the check fail).
set -u
cd "$(dirname "$0")/.."

build=build/tb/reset_check
mkdir -p "$build"

# The design's files, with the macro models ahead of them when the design description
# leaves them out. RESET_DESIGN names another description, such as a patched copy's.
design=${RESET_DESIGN:-design.json}
files=$(python3 -c '
import json, pathlib, sys
files = json.load(open(sys.argv[1]))["files"]
models = [str(path) for path in sorted(pathlib.Path("rtl/macro_models").glob("*.sv")) if str(path) not in files]
print(" ".join(models + files))' "$design") || {
    echo "RESET CHECK FAIL: $design gives no file list"
    exit 1
}

# Icarus Verilog rejects some of the RTL's SystemVerilog (casts, unpacked array slices), so
# Yosys elaborates it first and writes plain Verilog processes. No optimization runs, so the
# flops keep their unknown start values.
if ! yosys -q -l "$build/yosys.log" -p "read_slang tb/reset_check_cells.v $files --top lzxd; hierarchy -top lzxd; proc; bwmuxmap; opt_clean; write_verilog -noattr $build/lzxd_elaborated.v" > /dev/null 2>&1; then
    tail -20 "$build/yosys.log"
    echo "RESET CHECK FAIL: the design does not elaborate"
    exit 1
fi

if ! iverilog -g2012 -o "$build/reset_check.vvp" -s reset_check_tb "$@" \
        "$build/lzxd_elaborated.v" tb/reset_check_tb.sv > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "RESET CHECK FAIL: the design does not build in Icarus Verilog"
    exit 1
fi

timeout 300 vvp -n "$build/reset_check.vvp" > "$build/run.log" 2>&1
status=$?
grep -v '\$finish called' "$build/run.log"

if grep -q "^RESET_CHECK X" "$build/run.log"; then
    echo "RESET CHECK FAIL: a control output is unknown after reset"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^RESET_CHECK END with 0 unknown" "$build/run.log"; then
    echo "RESET CHECK FAIL: the simulation did not reach its end"
    exit 1
fi
echo "RESET CHECK PASS"
