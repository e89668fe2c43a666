#!/bin/bash
# Four-state reset simulation of a final netlist
set -u -o pipefail
check="four state"
. "$(dirname "$0")/netlist_sim.sh"
read_arguments "$@"

out=${FOUR_STATE_OUT:-$root/build/scan_sim/four_state_$level${fault:+_$fault}}
mkdir -p "$out"
echo "$check: $level from ${netlists[*]}, work in $out"

# Break the netlist on purpose, to show that the check fails
case $fault in
  "")
    ;;
  unreset-valid)
    # Feed the flop behind result_valid (top) or report_valid (decoder) from its own output, so
    # that no reset reaches it
    if [ "$level" = hsscch_detector ]; then
      flop='u_result_queue[.\/]result_valid\$'
    else
      flop='u_traceback[.\/]report_valid\$'
    fi
    edit_netlist "${netlists[0]}" "$out/unreset_valid.v" \
      's/(\bSDFH\w+\s+\\\S*'"$flop"'\S*\s*\([^;]*;)/my $cell = $1; my ($output) = $cell =~ m{\.QN\(((?:\\\S+\s|[^()\\])*?)\)}; $cell =~ s{\.D\((?:\\\S+\s|[^()\\])*?\)}{.D($output)}; print STDERR "four state: fault: D of the flop tied to its QN $output\n"; $cell/e'
    netlists[0]=$out/unreset_valid.v
    ;;
  *)
    cannot_run "unknown fault $fault (unreset-valid)"
    ;;
esac

# Write the cell models, next to the RAM models of the repository
cell_models "$out/cells.v"
models=("$out/cells.v" "$root/sim/fakeram7_64x21.v" "$root/sim/fakeram7_64x256.v")

# Build the testbench on the netlist
chains=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;/\1/p' "${netlists[0]}" | head -1)
[ -n "$chains" ] || cannot_run "no scan_in port in ${netlists[0]}"
echo "$check: building with iverilog"
iverilog -g2012 "${defines[@]}" -I "$root/tb" -P four_state_tb.CHAINS=$((chains + 1)) -s four_state_tb \
  -o "$out/four_state.vvp" "$root/tb/four_state_tb.sv" "${models[@]}" "${netlists[@]}" \
  > "$out/build.log" 2>&1 || {
  grep -v "sorry: ifnone" "$out/build.log" | tail -20
  cannot_run "iverilog failed, see $out/build.log"
}

# Reset from an unknown start and watch the control outputs
timeout "${FOUR_STATE_TIMEOUT:-1800}" vvp -n "$out/four_state.vvp" 2>&1 | tee "$out/simulation.log"
simulation=$?
[ $simulation -eq 0 ] || cannot_run "vvp ended with status $simulation, see $out/simulation.log"
case $(grep -x "FOUR STATE \(PASS\|FAIL\)" "$out/simulation.log" | tail -1) in
  "FOUR STATE PASS")
    echo "$check: $level PASS"
    ;;
  "FOUR STATE FAIL")
    echo "$check: $level FAIL"
    exit 1
    ;;
  *)
    cannot_run "the simulation ended without a verdict"
    ;;
esac
