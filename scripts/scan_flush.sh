#!/bin/bash
# Scan chain flush simulation of a final netlist
set -u -o pipefail
check="scan flush"
. "$(dirname "$0")/netlist_sim.sh"
read_arguments "$@"

out=${SCAN_FLUSH_OUT:-$root/build/scan_sim/scan_flush_$level${fault:+_$fault}}
mkdir -p "$out"
echo "$check: $level from ${netlists[*]}, work in $out"

# Read the name prefix of the spare cells, whose flops are on no chain
spares=$root/flow/common/spares.json
spare_prefix=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["prefix"])' "$spares") ||
  cannot_run "cannot read the spare cell prefix from $spares"

# Break the netlist on purpose, to show that the check fails
case $fault in
  "")
    ;;
  open-link)
    # Tie the scan input of the level's first chain flop low
    edit_netlist "${netlists[0]}" "$out/open_link.v" \
      's/(\bSDFH\w+\s+(?!\\?'"$spare_prefix"')(\\\S+\s|\S+)\s*\([^;]*?\.SI\()((?:\\\S+\s|[^()\\])*?)\)/print STDERR "scan flush: fault: SI of $2 tied low\n"; "${1}1\x27b0)"/e'
    netlists[0]=$out/open_link.v
    ;;
  spare-on-chain)
    # Put the level's first spare flop on a chain, in front of its first chain flop
    edit_netlist "${netlists[0]}" "$out/spare_on_chain.v" '
      my $net = qr/(?:\\\S+\s|[^()\\])*?/;
      my ($link) = /\bSDFH\w+\s+(?!\\?'"$spare_prefix"')(?:\\\S+\s|\S+)\s*\([^;]*?\.SI\(($net)\)/ or die "no chain flop\n";
      s/(\bSDFH\w+\s+(?!\\?'"$spare_prefix"')(?:\\\S+\s|\S+)\s*\([^;]*?\.SI\()$net\)/${1}fault_link)/;
      s/(\bSDFH\w+\s+(\\?'"$spare_prefix"'\S+)\s*\()([^;]*?)\.SI\($net\)/print STDERR "scan flush: fault: $2 put on the chain at $link\n"; "${1}.QN(fault_link), ${3}.SI($link)"/e
        or die "no spare flop\n";
      s/^(\s*SDFH)/ wire fault_link;\n$1/m;'
    netlists[0]=$out/spare_on_chain.v
    ;;
  closed-gate)
    # Tie the test enable of the decoder clock gate low, so that the gate stays closed in shift
    edit_netlist "${netlists[-1]}" "$out/closed_gate.v" \
      's/(\bICGx\w+\s+(\\\S+\s|\S+)\s*\([^;]*?\.SE\()((?:\\\S+\s|[^()\\])*?)\)/print STDERR "scan flush: fault: SE of $2 tied low\n"; "${1}1\x27b0)"/e'
    netlists[-1]=$out/closed_gate.v
    ;;
  *)
    cannot_run "unknown fault $fault (open-link, closed-gate, spare-on-chain)"
    ;;
esac

# Write the cell models, next to the RAM models of the repository
cell_models "$out/cells.v"
models=("$out/cells.v" "$root/sim/fakeram7_64x21.v" "$root/sim/fakeram7_64x256.v")

# Trace each chain in the netlist for its length, inversions and clock
python3 "$root/scripts/scan_chains.py" --top "$level" --models "${models[@]}" --spares "$spares" \
  --table "$out/chains.txt" "${netlists[@]}" | tee "$out/trace.log"
trace=$?
[ $trace -le 1 ] || cannot_run "the netlist could not be traced, see $out/trace.log"
chains=$(wc -l < "$out/chains.txt")

# Build the testbench on the netlist
echo "$check: building with iverilog"
iverilog -g2012 "${defines[@]}" -I "$root/tb" -P scan_flush_tb.CHAINS="$chains" -s scan_flush_tb \
  -o "$out/scan_flush.vvp" "$root/tb/scan_flush_tb.sv" "${models[@]}" "${netlists[@]}" \
  > "$out/build.log" 2>&1 || {
  grep -v "sorry: ifnone" "$out/build.log" | tail -20
  cannot_run "iverilog failed, see $out/build.log"
}

# Shift every chain
timeout "${SCAN_FLUSH_TIMEOUT:-3600}" vvp -n "$out/scan_flush.vvp" +chains="$out/chains.txt" 2>&1 | tee "$out/simulation.log"
simulation=$?
[ $simulation -eq 0 ] || cannot_run "vvp ended with status $simulation, see $out/simulation.log"
verdict=$(grep -x "SCAN FLUSH \(PASS\|FAIL\)" "$out/simulation.log" | tail -1)
[ "$(grep -c '^scan flush: chain [0-9]* \(PASS\|FAIL\)' "$out/simulation.log")" -eq "$chains" ] ||
  cannot_run "the simulation did not report every chain"
case $verdict in
  "SCAN FLUSH PASS")
    [ $trace -eq 0 ] || { echo "$check: FAIL, the trace found faults"; exit 1; }
    echo "$check: $level PASS, $chains chains"
    ;;
  "SCAN FLUSH FAIL")
    echo "$check: $level FAIL"
    exit 1
    ;;
  *)
    cannot_run "the simulation ended without a verdict"
    ;;
esac
