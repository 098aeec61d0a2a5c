#!/bin/bash
set -euo pipefail
work=$(realpath -m "$1")
shift

# reference RTL, then after -- the RTL to synthesize if it is another copy
rtl=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  rtl+=("$1")
  shift
done
[ $# -gt 0 ] && shift
synth_rtl=("$@")
[ ${#synth_rtl[@]} -gt 0 ] || synth_rtl=("${rtl[@]}")

. "$(dirname "$0")/slow_libs.sh"

# one unit alone, synthesized as the block is, then proved with each
# register paired to its namesake
prove_unit() {
  local top=$1
  shift
  local unit=$work/$top

  rm -rf "$unit"
  mkdir -p "$unit/in"
  gatesyn tools/synth.tcl "$unit/synth" constraints/rrb_func.sdc $top "${synth_rtl[@]}" "$@" > "$unit/synth.log" 2>&1
  gatesyn ref --top $top "${lib_args[@]}" --findings "$unit/in/ref.found" -o "$unit/in/ref.v" "${rtl[@]}" "$@" \
    > "$unit/ref.log" 2>&1
  cp "$unit/synth/$top.v" "$unit/in/net.v"
  cp -r "$unit/synth/stages" "$unit/in/stages"

  # the kit's flip-flops store the complement of D, so the pairs need
  # polarity: either, which in turn needs controls: plain
  {
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: $top"
    echo "verilog_design2_top: $top"
    echo "liberty_files:"
    for lib in "${libs[@]}"; do
      echo "  - '$lib'"
    done
    echo "registers: paired"
    echo "polarity: either"
    echo "controls: plain"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "hints: ['in/stages']"
    echo "threads: ${SYNTH_THREADS:-6}"
    echo "budget_wall_s: 600"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
  } > "$unit/job.yaml"
  echo "$top"
  (cd "$unit" && eqcheck --config job.yaml) | tail -1
}

# completion, at the queue depth that the block gives it
completion=$(grep -l '^module rrb_completion' "${rtl[@]}")
depth=$(sed -n 's/^ *parameter int CQ_DEPTH = \([0-9]*\).*/\1/p' $(grep -l '^module rrb ' "${rtl[@]}"))
mkdir -p "$work"
{
  echo "module rrb_completion_unit ("
  sed -n '/^) (/,/^);/p' "$completion" | sed '1d;$d'
  echo ");"
  echo "  rrb_completion #(.CQ_DEPTH($depth)) u_completion (.*);"
  echo "endmodule"
} > "$work/rrb_completion_unit.sv"
prove_unit rrb_completion_unit "$work/rrb_completion_unit.sv"

# reclaim
prove_unit rrb_reclaim
