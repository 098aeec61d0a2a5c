#!/bin/sh
# tools/sim.sh gate|rtl FILE_LIST TOP [+PLUSARG..]
# tools/sim.sh start FILE_LIST TOP MODULE VALUE [+PLUSARG..]
# gate and rtl run in four states from X, with no drawn start values. A
# netlist runs without its cells' specify blocks. start runs every instance
# of MODULE in two states from VALUE (0, 1 or random:SEED).
set -e
mode=$1
list=$2
top=$3
shift 3
threads=${SIM_THREADS:-2}
case $mode in
  gate) exec poppy sim -nospecify --threads "$threads" --build-threads "$threads" -f "$list" --top "$top" "$@" ;;
  rtl) exec poppy sim --threads "$threads" --build-threads "$threads" -f "$list" --top "$top" "$@" ;;
  start)
    module=$1
    value=$2
    shift 2
    exec poppy sim --threads "$threads" --build-threads "$threads" -f "$list" --top "$top" \
      --two-state="$value" --two-state-module "$module" "$@" ;;
  *) echo "sim.sh: mode gate, rtl or start, not $mode" >&2; exit 2 ;;
esac
