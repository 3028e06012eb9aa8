#!/bin/sh
# usage: [PERIOD_NS=0.941] [BENCH_FILE=tb/baffin_jnd_tb.sv] scripts/activity.sh NETLIST DIRECTORY

fail() {
  echo "activity: FAIL, $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: [PERIOD_NS=0.941] [BENCH_FILE=tb/baffin_jnd_tb.sv] scripts/activity.sh NETLIST DIRECTORY"
PERIOD_NS=${PERIOD_NS:-0.941}
BENCH_FILE=${BENCH_FILE:-tb/baffin_jnd_tb.sv}
echo "$PERIOD_NS" | grep -qxE '[0-9]+(\.[0-9]+)?' || fail "clock period '$PERIOD_NS' is not a number of ns"
NETLIST=$(realpath "$1") || fail "$1 not found"
[ -f "$NETLIST" ] || fail "$1 not found"
cd "$(dirname "$0")/.." || fail "no project directory"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
OUT=$2
mkdir -p $OUT || fail "cannot make $OUT"
rm -f $OUT/*.vcd
command -v verilator > /dev/null || fail "verilator not found"
command -v yosys > /dev/null || fail "yosys not found"

# cells of every threshold voltage use the RVT models
sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$NETLIST" > $OUT/netlist.v || fail "cannot copy $NETLIST"

# The kit's macro models OR each write into the old word, so a corrected copy is simulated.
for macro in fakeram_256x64 fakeram7_2048x39; do
  sed -E 's/<= *\(?wd_in\)? *\| *\(?mem\[addr_in\]\)? *;/<= wd_in;/' $FLOW_HOME/platforms/asap7/verilog/$macro.v \
    > $OUT/$macro.v || fail "$macro model not found"
done

# The kit's cell models are built from UDPs, whose flops race in Verilator behind a clock tree: a
# flop on one leaf buffer sampled its neighbour's new value (route-1, the first result went
# wrong), and 10 ps on the flop outputs slowed the run past 25 minutes. Yosys writes every
# cell's function from the typical Liberty instead, as continuous assignments and edge-triggered
# registers, which Verilator orders correctly. Liberty has no function for the clock gate, whose
# model (a latch open while the clock is low, and an AND) is written here.
LIBS=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p $OUT/lib || fail "cannot make $OUT/lib"
: > $OUT/models.ys
for group in AO OA INVBUF SIMPLE SEQ; do
  library=$(ls $LIBS/asap7sc7p5t_${group}_RVT_TT_nldm_2*.lib* 2> /dev/null | head -n 1)
  [ -n "$library" ] || fail "no typical $group library in $LIBS"
  case $library in
    *.gz) gzip -dc $library > $OUT/lib/$group.lib || fail "cannot read $library" ;;
    *) cp $library $OUT/lib/$group.lib || fail "cannot read $library" ;;
  esac
  echo "read_liberty -ignore_miss_func $OUT/lib/$group.lib" >> $OUT/models.ys
done
echo "write_verilog -noattr $OUT/cells.v" >> $OUT/models.ys
timeout 600 yosys -q -s $OUT/models.ys > $OUT/models.log 2>&1 || fail "yosys could not write the cell models, see $OUT/models.log"
: > $OUT/clock_gates.v
for gate in $(grep -oE '\bICGx[0-9p]+_ASAP7_75t_R\b' $OUT/netlist.v | sort -u); do
  cat >> $OUT/clock_gates.v << EOF
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done
# every cell of the netlist must have a model
grep -oE '\b[A-Za-z0-9]+_ASAP7_75t_R\b' $OUT/netlist.v | sort -u > $OUT/used_cells.txt
grep -ohE '^module [A-Za-z0-9_]+' $OUT/cells.v $OUT/clock_gates.v | cut -d' ' -f2 | sort -u > $OUT/modelled_cells.txt
missing=$(comm -23 $OUT/used_cells.txt $OUT/modelled_cells.txt)
[ -z "$missing" ] || fail "no model for $missing"

timeout 1800 verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP --build-jobs 3 -j 3 \
  --top activity_tb -Mdir $OUT/obj scripts/activity_tb.sv $BENCH_FILE $OUT/netlist.v \
  $OUT/cells.v $OUT/clock_gates.v $OUT/fakeram_256x64.v $OUT/fakeram7_2048x39.v \
  > $OUT/build.log 2>&1 || fail "verilator stopped, see $OUT/build.log"

for run in workload quarter idle; do
  timeout 1200 $OUT/obj/Vactivity_tb +test=$run +period_ns=$PERIOD_NS > $OUT/$run.log 2>&1
  grep -qx "BENCH PASS" $OUT/$run.log && ! grep -q "BENCH FAIL" $OUT/$run.log ||
    fail "the $run run does not pass on the netlist, see $OUT/$run.log"
  from=$(sed -n 's/^FIGURE window_start_ns //p' $OUT/$run.log)
  to=$(sed -n 's/^FIGURE window_end_ns //p' $OUT/$run.log)
  [ -n "$from" ] && [ -n "$to" ] || fail "no power window in $OUT/$run.log"
  timeout 1200 $OUT/obj/Vactivity_tb +test=$run +period_ns=$PERIOD_NS +vcd=$OUT/$run.vcd +from_ns=$from +to_ns=$to \
    > $OUT/$run.dump.log 2>&1 || fail "the $run dump stopped, see $OUT/$run.dump.log"
  echo "activity: $run from $from ns to $to ns"
done
