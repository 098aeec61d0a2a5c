#!/bin/bash
# Proves a netlist of the flow equal to the RTL with eqcheck in functional
# mode (scan_en held at 0, scan outputs left out on both sides).
#   tools/equiv.sh NETLIST STAGES_DIR WORK_DIR RTL..
set -euo pipefail
netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$(realpath -m "$3")
shift 3
rtl=("$@")

. "$(dirname "$0")/slow_libs.sh"

# eqcheck refuses inputs in its working folder and paths through links,
# so it runs in the real folder with its inputs one folder below
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

gatesyn ref --top rrb "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" "${rtl[@]}"

# the netlist without its scan outputs and tap cells; RRB_RENAME names a
# file of "instance register" lines, for flops that stand under another
# name than the register they hold (the spare flops of a metal-only change)
python3 - "$netlist" "$work/in/net.v" "${RRB_RENAME:-}" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
if sys.argv[3]:
    for line in open(sys.argv[3]):
        instance, register = line.split()
        text, count = re.subn(r"(\n\s*\w+\s+)%s(\s*\()" % re.escape(instance),
                              lambda match: match.group(1) + "\\" + register + " " + match.group(2), text)
        if count != 1:
            sys.exit("rename: %s found %d times" % (instance, count))
text = re.sub(r"\n\s*TAPCELL_ASAP7_75t_\w+\s+\S+\s*\(\s*\);", "", text)
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,", "", head)
body = re.sub(r"\boutput\s+(\[[^\]]+\]\s+)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ");" + body)
PY

cd "$work"
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: rrb"
  echo "verilog_design2_top: rrb"
  echo "liberty_files:"
  for lib in "${libs[@]}"; do
    echo "  - '$lib'"
  done
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'hclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: ${SYNTH_THREADS:-6}"
  echo "budget_wall_s: 1800"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml
eqcheck --config job.yaml
