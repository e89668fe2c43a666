#!/bin/bash
# Bank access measurement on the whole design
set -u -o pipefail
check="bank access"
. "$(dirname "$0")/../scripts/netlist_sim.sh"

usage="usage: $0 rtl [RTL_ROOT] | gates TOP_NETLIST PARTITION_NETLIST"
mode=${1:-}
out=${BANK_ACCESS_OUT:-$root/build/bank_access/$mode}
mkdir -p "$out" && out=$(cd "$out" && pwd)

# Build the top-level bench with the measurement, on the RTL or on the netlists
case $mode in
  rtl)
    source_root=${2:-$root}
    command -v verilator > /dev/null || cannot_run "verilator is not installed"
    mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
      "$root/designs/hsscch_detector.json") || cannot_run "cannot read designs/hsscch_detector.json"
    sources=("${sources[@]/#/$source_root/}")
    for file in "${sources[@]}"; do
      [ -s "$file" ] || cannot_run "$file is missing"
    done
    echo "$check: RTL from $source_root, work in $out"
    echo "$check: building with verilator"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${BANK_ACCESS_JOBS:-3}" \
      --output-groups 4 --output-split-cfuncs 1000 -CFLAGS -O1 -DBANK_ACCESS --Mdir "$out/obj" --top-module hsscch_detector_tb -o bench \
      "$root/tb/clock_gate_cell.v" "$root/sim/fakeram7_64x21.v" "$root/sim/fakeram7_64x256.v" \
      "${sources[@]}" "$root/tb/bank_access.sv" "$root/tb/hsscch_detector_tb.sv" \
      > "$out/build.log" 2>&1 || {
      tail -20 "$out/build.log"
      cannot_run "verilator failed, see $out/build.log"
    }
    run=("$out/obj/bench" +test=bank_access)
    ;;
  gates)
    [ $# -eq 3 ] || cannot_run "$usage"
    netlists=("$2" "$3")
    for netlist in "${netlists[@]}"; do
      [ -s "$netlist" ] || cannot_run "netlist $netlist is missing or empty"
    done
    for tool in iverilog vvp; do
      command -v $tool > /dev/null || cannot_run "$tool is not installed"
    done
    echo "$check: netlists ${netlists[*]}, work in $out"
    cell_models "$out/cells.v"
    echo "$check: building with iverilog"
    iverilog -g2012 -DBANK_ACCESS -DGATE_LEVEL -s hsscch_detector_tb -o "$out/bench.vvp" \
      "$out/cells.v" "$root/sim/fakeram7_64x21.v" "$root/sim/fakeram7_64x256.v" "${netlists[@]}" \
      "$root/tb/bank_access.sv" "$root/tb/hsscch_detector_tb.sv" > "$out/build.log" 2>&1 || {
      grep -v "sorry: ifnone" "$out/build.log" | tail -20
      cannot_run "iverilog failed, see $out/build.log"
    }
    run=(vvp -n "$out/bench.vvp" +test=bank_access)
    ;;
  *)
    cannot_run "$usage"
    ;;
esac

# Run it from the project root, where the bench finds its cases
echo "$check: running"
(cd "$root" && timeout "${BANK_ACCESS_TIMEOUT:-3600}" "${run[@]}") 2>&1 | tee "$out/simulation.log"
status=$?
[ $status -eq 0 ] || cannot_run "the simulation ended with status $status, see $out/simulation.log"

# Keep the table for the documents
grep -E '^(=+ =+ =+|decoder bank cycles|[0-9] +[0-9] +[0-9]+)$' "$out/simulation.log" > "$out/table.rst"
rows=$(grep -cE '^[0-9] +[0-9] +[0-9]+$' "$out/table.rst")
[ "$rows" -eq 24 ] || cannot_run "the table has $rows rows instead of 24"

verdict=$(grep -x "BANK ACCESS PASS\|BANK ACCESS FAIL.*" "$out/simulation.log" | tail -1)
if [ "$verdict" = "BANK ACCESS PASS" ] && grep -qx "BENCH PASS" "$out/simulation.log"; then
  echo "$check: PASS, table in $out/table.rst"
elif [ -n "$verdict" ]; then
  echo "$check: FAIL"
  exit 1
else
  cannot_run "the simulation ended without a verdict"
fi
