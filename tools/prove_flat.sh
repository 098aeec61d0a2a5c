#!/bin/bash
set -euo pipefail
work=$(realpath -m "$1")
netlist=$(realpath "$2")
shift 2
scripts=$PWD/scripts
rm -rf "$work"
mkdir -p "$work/lib"

# Liberty of the cells and macros, unpacked for the open tools and read by
# the reference in the order of synthesis
. "$(dirname "$0")/slow_libs.sh"
lib_args=()
for lib in "${libs[@]}"; do
  copy=$work/lib/$(basename "$lib" .gz)
  case $lib in
    *.gz) gunzip -c "$lib" > "$copy" ;;
    *) cp "$lib" "$copy" ;;
  esac
  lib_args+=(--lib "$copy")
done

# reference of the RTL
gatesyn ref --top rrb "${lib_args[@]}" --findings "$work/ref.found" -o "$work/ref.v" "$@" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# cone of the points in the netlist, cut at the registers of its own record
points=(
  "u_completion/error_backlog[1]"
  "u_completion/error_backlog[2]"
  "u_completion/error_backlog[3]"
  "u_completion/error_backlog[4]"
  "u_loop/u_reclaim/walk_left_q[1]"
  "u_loop/u_reclaim/walk_left_q[2]"
)
python3 "$scripts/cone_cut.py" --netlist "$netlist" --registers "$(dirname "$netlist")/registers.tsv" \
  --liberty "$work"/lib/*.lib --target "${points[@]}" --verilog "$work/cone.v" --map "$work/cone.json"

# reference cut at its registers, the miter and its model
cd "$work"
yosys -q -l reference.log -s "$scripts/flat_reference.ys"
python3 "$scripts/miter.py" --reference reference_cut.v --cone cone.json --output miter.sv
yosys -q -l model.log -s "$scripts/flat_model.ys"

# proof
cp "$scripts/flat_proof.sby" proof.sby
status=0
sby -f proof.sby > proof.log 2>&1 || status=$?
grep -E "summary: (engine|successful)|failed assertion|DONE" proof.log || tail -20 proof.log
exit $status
