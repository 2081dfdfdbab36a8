#!/bin/sh
# Idle standard-cell power of lzxd against full load, from the workload run on the netlist
#   scripts/idle_power.sh [DATABASE [SPEF]]
set -u
cd "$(dirname "$0")/.."

fail() {
    echo "IDLE POWER FAIL: $*"
    exit 1
}

database=${1:-${POWER_DATABASE:-build/flow/results/asap7/lzxd/base/6_final.odb}}
spef=${2:-${POWER_SPEF:-}}
sdc=${POWER_SDC:-constraints/func.sdc}
out=${POWER_OUT:-build/idle_power}
[ -f "$database" ] || fail "no database $database"
[ -z "$spef" ] || [ -f "$spef" ] || fail "no SPEF $spef"
[ -f "$sdc" ] || fail "no constraints $sdc"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in openroad verilator; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
mkdir -p "$out"
rm -f "$out/lzxd.spef" "$out/load.vcd" "$out/idle.vcd" "$out/report.txt"

limit=${IDLE_POWER_LIMIT_PCT:-15}
awk -v value="$limit" 'BEGIN { exit !(value ~ /^[0-9.]+$/ && value <= 15) }' ||
    fail "IDLE_POWER_LIMIT_PCT=$limit: the limit can only be lowered from 15%"
export IDLE_POWER_LIMIT_PCT=$limit

# Netlist
cat > "$out/write_netlist.tcl" << EOF
read_db $database
write_verilog $out/lzxd_database.v
EOF
openroad -no_init -no_splash -exit -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 ||
    fail "openroad could not write the netlist, see $out/write_netlist.log"

# The kit has Verilog models for RVT cells only. LVT and SLVT cells have the same
# function, so they are renamed to their RVT twins for simulation.
sed -E 's/^(\s*[A-Za-z0-9]+_ASAP7_75t_)(L|SL)\s/\1R /' "$out/lzxd_database.v" > "$out/lzxd.v"

# Dump control
# Verilator writes one VCD per run and ignores $dumpoff, so each window is its own run,
# which starts the dump at the window's start and ends the run at its end.
cat > "$out/window_dump.sv" << 'EOF'
`timescale 1ns / 1ps
module window_dump;
  real from_ns;
  real to_ns;
  string file_name;

  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)
        && $value$plusargs("dump_file=%s", file_name)) begin
      #(from_ns);
      $dumpfile(file_name);
      $dumpvars(0, lzxd_tb.dut);
      #(to_ns - from_ns);
      $display("DUMP END %0.1f", $realtime);
      $finish;
    end
  end
endmodule
EOF

# Verilator 5.046 drops changes made after the last delay of a loop body from the trace,
# which loses every falling edge of the bench's clocks. Public variables are traced on
# every step, so the bench's variables are made public.
cat > "$out/bench_public.vlt" << 'EOF'
`verilator_config
public_flat_rw -module "lzxd_tb" -var "*"
EOF

# Simulation build, reused while its sources are unchanged
# Combinational cells come from the kit's models. The kit's flops are UDPs, which race the
# clock gates in Verilator, so flops and gates come from scripts/idle_power_cells.v and
# the kit's dff.v. Optimization and module inlining are off, which cuts the build from
# about 11 to 9 minutes, and the runs still take seconds.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
sources="$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/dff.v $cells/empty.v
  scripts/idle_power_cells.v $(ls rtl/macro_models/*.sv) $out/lzxd.v tb/lzxd_tb.sv $out/window_dump.sv"
stamp=$(cat $sources "$out/bench_public.vlt" | sha256sum)
if [ ! -x "$out/sim/lzxd_sim" ] || [ "$(cat "$out/sim/stamp" 2> /dev/null)" != "$stamp" ]; then
    rm -rf "$out/sim"
    echo "building the netlist simulation (about 10 minutes)"
    verilator --binary --timing --trace --trace-underscore -fno-inline \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-MULTITOP \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -j 2 --build-jobs 2 \
        -Mdir "$out/sim" --prefix Vlzxd_sim -o lzxd_sim \
        "$out/bench_public.vlt" $sources > "$out/build.log" 2>&1 ||
        { grep "%Error" "$out/build.log" | head -5; fail "the netlist simulation does not build, see $out/build.log"; }
    echo "$stamp" > "$out/sim/stamp"
fi

# Workload run and its windows
# The grade's clk_core period (CORE_PERIOD, ps), as the constraints take it
period_ns=$(awk -v period="${CORE_PERIOD:-1000}" 'BEGIN { printf "%g", period / 1000 }')
timeout 600 "$out/sim/lzxd_sim" +test=workload +period_ns=$period_ns > "$out/run.log" 2>&1
for name in load_start_ns load_end_ns idle_start_ns idle_end_ns; do
    grep -q "^FIGURE $name [0-9.]*$" "$out/run.log" || fail "the workload run printed no FIGURE $name, see $out/run.log"
done
set -- $(awk '$1 == "FIGURE" { value[$2] = $3 }
    END { print value["load_start_ns"], value["load_end_ns"], value["idle_start_ns"], value["idle_end_ns"] }' "$out/run.log")
load_from=$1
load_to=$2
idle_from=$3
idle_to=$4

# Every failure of the bench counts. The scan output gates hold scan_out low in func, so
# the bench's closing check holds on the netlist as well.
if grep "BENCH FAIL" "$out/run.log" > /dev/null; then
    grep "BENCH FAIL" "$out/run.log"
    fail "the workload run fails on the netlist"
fi

# Dumps of the two windows, in parallel
"$out/sim/lzxd_sim" +test=workload +period_ns=$period_ns +dump_from_ns=$load_from +dump_to_ns=$load_to \
    +dump_file="$out/load.vcd" > "$out/load.log" 2>&1 &
"$out/sim/lzxd_sim" +test=workload +period_ns=$period_ns +dump_from_ns=$idle_from +dump_to_ns=$idle_to \
    +dump_file="$out/idle.vcd" > "$out/idle.log" 2>&1 &
wait

# Each dump must hold every clk_core edge of its window, which shows that no edge driven
# by the bench was lost from the trace. The bench waits half a period at 1 ps resolution
# (469 ps at 937.5 ps).
for window in load idle; do
    eval from=\$${window}_from
    eval to=\$${window}_to
    grep -q "^DUMP END $to$" "$out/$window.log" || fail "the $window dump did not end at $to ns, see $out/$window.log"
    edges=$(awk '$1 == "$scope" { depth++; path[depth] = $3 }
        $1 == "$upscope" { depth-- }
        $1 == "$var" && $5 == "clk_core" && path[depth] == "dut" { id = $4 }
        id != "" && ($0 == "0" id || $0 == "1" id) { count++ }
        END { print count + 0 }' "$out/$window.vcd")
    awk -v edges="$edges" -v from="$from" -v to="$to" -v period="$period_ns" \
        'BEGIN { half = int(period * 500 + 0.5) / 1000; expected = (to - from) / half
            exit !(edges >= expected - 2 && edges <= expected + 2) }' ||
        fail "the $window dump holds $edges values of clk_core over $from to $to ns"
done

# The dumps also hold the bench's real variables (its period, drive delay, watchdog and the
# window's bounds), which lie outside the design's scope. OpenSTA's VCD reader takes the
# code of a real value as the next token and, when that code starts with '#', reads it as
# a time and stops with "stoll" (release 2.0's load dump, whose watchdog code is '#D,').
# The real variables are removed, and every line after the definitions must then be a
# time, a scalar or vector value, or a dump keyword, or the script fails.
for window in load idle; do
    awk 'BEGIN { body = 0 }
        !body && $1 == "$var" && $2 == "real" { next }
        !body { print; if ($1 == "$enddefinitions") body = 1; next }
        /^r/ { next }
        { print }' "$out/$window.vcd" > "$out/$window.vcd.tmp" && mv "$out/$window.vcd.tmp" "$out/$window.vcd" ||
        fail "the real variables could not be removed from the $window dump"
    bad=$(awk 'body && !/^(#[0-9]+|[01xzXZ][!-~]+|[bB][01xzXZ]+ [!-~]+|\$(dumpvars|dumpall|dumpon|dumpoff|end)|)$/ { print NR ": " $0; exit }
        $1 == "$enddefinitions" { body = 1 }' "$out/$window.vcd")
    [ -z "$bad" ] || fail "the $window dump holds a line that the power analysis cannot read, line $bad"
    grep -q '^\$enddefinitions' "$out/$window.vcd" || fail "the $window dump has no end of definitions"
done

# Power at the typical corner, as the sign-off power check takes it
flow_variable() {
    make -s --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" "print-$1" |
        sed -n "s/^$1: //p"
}
cell_libs=$(flow_variable TC_NLDM_LIB_FILES)
macro_libs=$(flow_variable ADDITIONAL_LIBS)
[ -n "$cell_libs" ] && [ -n "$macro_libs" ] || fail "the platform gives no typical Liberty"
export POWER_LIBS="$cell_libs $macro_libs" POWER_DATABASE="$database" POWER_SDC="$sdc" POWER_SPEF="$spef"
export POWER_SPEF_OUT="$out/lzxd.spef" POWER_REPORT="$out/report.txt"
export POWER_LOAD_VCD="$out/load.vcd" POWER_LOAD_FROM=$load_from POWER_LOAD_TO=$load_to
export POWER_IDLE_VCD="$out/idle.vcd" POWER_IDLE_FROM=$idle_from POWER_IDLE_TO=$idle_to
timeout 3600 openroad -no_init -no_splash -exit -threads 2 scripts/idle_power.tcl > "$out/power.log" 2>&1
result=$?
[ -f "$out/report.txt" ] && cat "$out/report.txt"
case "$(tail -1 "$out/report.txt" 2> /dev/null)" in
    "IDLE POWER PASS")
        [ $result -eq 0 ] || fail "openroad exit $result after the report"
        ;;
    "IDLE POWER FAIL")
        exit 1
        ;;
    *)
        grep -E "^\[ERROR|^Error" "$out/power.log" | head -5
        fail "the power analysis did not finish (openroad exit $result), see $out/power.log"
        ;;
esac
