#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."

fault=0
case "${1:-}" in
  "") ;;
  --fault) fault=1 ;;
  *) echo "usage: $0 [--fault]" >&2; exit 2 ;;
esac

# DESIGN
db=${SCAN_DB:-build/pia_tile/4_1_global_place.odb}
name=${SCAN_NAME:-pia_tile}
export SCAN_DB=$db
export SCAN_CHAINS=${SCAN_CHAINS:-9}
export SCAN_IN=${SCAN_IN:-scan_in}
export SCAN_OUT=${SCAN_OUT:-scan_out}
export SCAN_ENABLE=${SCAN_ENABLE:-scan_en}
export SCAN_CLOCKS=${SCAN_CLOCKS:-core_clk ring_clk}
export SCAN_HIGH=${SCAN_HIGH:-core_rst_n ring_rst_n}
export SCAN_SYNC_MODULE=${SCAN_SYNC_MODULE:-pia_sync*}
export SCAN_SYNC_FIRST=${SCAN_SYNC_FIRST:-stage1}
threads=${SCAN_THREADS:-4}

root=${SCAN_ROOT:-build/scan}
build=$root/$name
if [ $fault = 1 ]; then
  build=$root/fault/$name
fi
export SCAN_DIR=$build
rm -rf $build
mkdir -p $build
start=$SECONDS

# Function only matters here, so the typical libraries of the three thresholds are enough.
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
export SCAN_LIBS=$(ls $libraries/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_TT_nldm_*.lib* 2>/dev/null | tr '\n' ' ')

stop() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

[ -f "$db" ] || stop "no database $db"
[ -n "$SCAN_LIBS" ] || stop "no Liberty files under $libraries"

# PARTITION
# A hardened block of a top is simulated from the netlist of its own database, and its chains are traced there
# first. The top's trace then takes each of them as one stage.
partition_db=${SCAN_PARTITION_DB:-}
partition_log=""
if [ -n "$partition_db" ]; then
  export SCAN_PARTITION=${SCAN_PARTITION:-pia_tile}
  export SCAN_PARTITION_DIR=$build/$SCAN_PARTITION
  partition_log=$SCAN_PARTITION_DIR/netlist.log
  [ -f "$partition_db" ] || stop "no database $partition_db"
  mkdir -p $SCAN_PARTITION_DIR
  SCAN_DB=$partition_db SCAN_DIR=$SCAN_PARTITION_DIR SCAN_PARTITION= SCAN_MACROS= \
    openroad -exit -no_init -no_splash -threads $threads tests/scan/write_netlist.tcl > $partition_log 2>&1
  status=$?
  grep -E "^(PASS|FAIL) |^Chain " $partition_log | sed -E "s/^(PASS|FAIL) /\1 $SCAN_PARTITION: /; s/^Chain /$SCAN_PARTITION: chain /"
  if [ $status -ne 0 ] || ! grep -q "^netlist written" $partition_log; then
    grep -E "^\[ERROR|^Error" $partition_log
    stop "netlist and chain map not written from $partition_db, see $partition_log"
  fi
  echo "netlist of $partition_db written in $((SECONDS - start)) s"
fi

# NETLIST AND CHAIN MAP
openroad -exit -no_init -no_splash -threads $threads tests/scan/write_netlist.tcl > $build/netlist.log 2>&1
status=$?
grep -E "^(PASS|FAIL) |^Chain " $build/netlist.log
if [ $status -ne 0 ] || ! grep -q "^netlist written" $build/netlist.log; then
  grep -E "^\[ERROR|^Error" $build/netlist.log
  stop "netlist and chain map not written from $db, see $build/netlist.log"
fi
echo "netlist of $db written in $((SECONDS - start)) s"
if grep -q " block$" $build/cells.txt; then
  stop "the netlist holds blocks that the scan simulation does not model: $(awk '$2 == "block" { print $1 }' $build/cells.txt | tr '\n' ' ')"
fi

# FAULT COPY
# One flop in the middle of a chain takes its scan input from the net that feeds the flop before it, so
# the chain is one flop short and its polarity changes with that flop's. In a top the flop is one of its own,
# since the partitions' netlist is shared by all their instances.
if [ $fault = 1 ]; then
  fault_chain=${SCAN_FAULT_CHAIN:-3}
  cp $build/netlist.v $build/netlist_clean.v
  python3 - $build/chains.txt $build/netlist_clean.v $build/netlist.v $fault_chain <<'EOF' || stop "fault copy not made"
import re
import sys

chain_file, clean, faulty, chain = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
stages = []
current = None
for line in open(chain_file):
    fields = line.split()
    if fields[0] == "chain":
        current = int(fields[1])
    elif current == chain and fields[0].isdigit():
        stages.append(fields[3])
bypassed, victim = stages[len(stages) // 2 - 1], stages[len(stages) // 2]

text = open(clean).read()
def instance(name):
    match = re.search(r"\s" + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"instance {name} not in the netlist")
    return match
source = re.search(r"\.SI\((.*?)\)", instance(bypassed).group(1), re.S).group(1)
body = instance(victim)
changed = re.sub(r"\.SI\((.*?)\)", lambda m: f".SI({source})", body.group(1), count=1, flags=re.S)
if changed == body.group(1):
    sys.exit("scan input unchanged")
open(faulty, "w").write(text[:body.start(1)] + changed + text[body.end(1):])
print(f"fault: chain {chain} stage {len(stages) // 2} ({victim}) takes the scan input of {bypassed}")
EOF
fi

# CELL MODELS
# Liberty gives the logic and flop models. The clock gates get the project's own latch model.
cells=$(awk '$2 == "logic" || $2 == "scan_flop" || $2 == "storage" { print $1 }' $build/cells.txt | tr '\n' ' ')
yosys_read=$(for library in $SCAN_LIBS; do printf 'read_liberty -ignore_miss_func %s; ' $library; done)
yosys -q -p "${yosys_read} select $cells; write_verilog -noattr -selected $build/cells.v" > $build/cells.log 2>&1 \
  || stop "cell models not written, see $build/cells.log"
for gate in $(awk '$2 == "clock_gate" { print $1 }' $build/cells.txt); do
  sed "s/SCAN_CLOCK_GATE/$gate/" tests/scan/clock_gate.v
done > $build/clock_gates.v

# SIMULATION
options=(--timing --timescale 1ns/1ps -j $threads --top-module scan_tb -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN
  -Wno-PINMISSING -I$build -Mdir $build/obj -o scan_sim)
sources=($build/cells.v $build/clock_gates.v $build/stubs.v $build/netlist.v tests/scan/scan_tb.sv)
compile_start=$SECONDS
if [ -z "$partition_db" ]; then
  # A block's shift takes well under a second, so its C++ is built without optimization, which halves the build.
  verilator --binary "${options[@]}" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${sources[@]}" \
    > $build/compile.log 2>&1
else
  # The partition is verilated once as a hierarchical block: with its 16 copies flattened, Verilator had not
  # finished after 40 minutes. Its makefile names the block's model and makefile as two targets of one rule, so a
  # parallel make verilated the block twice at once and the link failed. Verilator therefore runs alone first, and
  # make then builds the C++ in parallel. A top's shift takes minutes, so -O1 saves more than it costs.
  printf '`verilator_config\nhier_block -module "%s"\n' $SCAN_PARTITION > $build/hierarchy.vlt
  verilator --cc --exe --main "${options[@]}" --hierarchical $build/hierarchy.vlt $SCAN_PARTITION_DIR/netlist.v \
    "${sources[@]}" > $build/compile.log 2>&1 &&
    make -C $build/obj -f Vscan_tb_hier.mk -j $threads hier_build OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
    >> $build/compile.log 2>&1
fi || stop "simulation not built, see $build/compile.log"
echo "simulation built in $((SECONDS - compile_start)) s"

$build/obj/scan_sim > $build/sim.log 2>&1
status=$?
grep -E "^(PASS|FAIL) " $build/sim.log
summary=$(grep -E "^scan_tb: [0-9]+ passed, [0-9]+ failed$" $build/sim.log)
[ $status -eq 0 ] && [ -n "$summary" ] || stop "simulation ended without a result, see $build/sim.log"
sed -n 's/^- Verilator: \$finish at \([^;]*\); walltime \([^;]*\);.*/shift of \1 simulated in \2/p' $build/sim.log
echo "$((SECONDS - start)) s in all"

# RESULT
passed=$(cat $partition_log $build/netlist.log $build/sim.log | grep -c "^PASS ")
failed=$(cat $partition_log $build/netlist.log $build/sim.log | grep -c "^FAIL ")
echo "$passed passed, $failed failed"
[ $failed = 0 ]
