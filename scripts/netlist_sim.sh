# Gate-level simulation functions

root=$(cd "$(dirname "$0")/.." && pwd)
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

# Stop with exit code 2, since a check that cannot run must not pass
cannot_run() {
  echo "$check: FAIL, cannot run: $*"
  exit 2
}

# Take the level, its netlists and an optional fault from the command line
read_arguments() {
  fault=
  if [ "${1:-}" = "--inject" ]; then
    fault=${2:-}
    shift 2 || cannot_run "--inject needs a fault"
  fi
  [ $# -ge 2 ] || cannot_run "usage: $0 [--inject FAULT] viterbi_decoder NETLIST | hsscch_detector NETLIST PARTITION_NETLIST"
  level=$1
  shift
  case $level in
    viterbi_decoder)
      [ $# -eq 1 ] || cannot_run "viterbi_decoder takes one netlist"
      defines=()
      ;;
    hsscch_detector)
      [ $# -eq 2 ] || cannot_run "hsscch_detector takes its own netlist and the viterbi_decoder netlist"
      defines=(-DHSSCCH_DETECTOR)
      ;;
    *)
      cannot_run "unknown level $level"
      ;;
  esac
  netlists=("$@")
  for netlist in "${netlists[@]}"; do
    [ -s "$netlist" ] || cannot_run "netlist $netlist is missing or empty"
  done
  for tool in iverilog vvp perl python3; do
    command -v $tool > /dev/null || cannot_run "$tool is not installed"
  done
}

# Write the cell models. The kit has Verilog models of its RVT cells only, and the LVT and
# SLVT cells have the same functions, so the RVT models are copied under their names.
cell_models() {
  local models=$1
  : > "$models"
  for group in AO INVBUF OA SEQ SIMPLE; do
    local file
    file=$(ls "$platform"/verilog/stdcell/asap7sc7p5t_${group}_RVT_*.v 2> /dev/null | head -1)
    [ -n "$file" ] || cannot_run "no $group cell models in $platform/verilog/stdcell"
    for vt in R L SL; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" >> "$models"
    done
  done
}

# Copy a netlist into the build folder with one edit, and stop if the edit matched nothing
edit_netlist() {
  local source=$1 target=$2 program=$3
  perl -0pe "$program" "$source" 2>&1 > "$target" || cannot_run "cannot edit $source"
  ! cmp -s "$source" "$target" || cannot_run "the $fault fault found nothing to change in $source"
}
