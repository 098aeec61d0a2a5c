#!/bin/sh
# tools/sim.sh gate|rtl FILE_LIST TOP [+PLUSARG..]
# Both modes run in four states from X, with no drawn start values. A
# netlist runs without its cells' specify blocks.
set -e
mode=$1
list=$2
top=$3
shift 3
threads=${SIM_THREADS:-2}
case $mode in
  gate) exec poppy sim -nospecify --threads "$threads" --build-threads "$threads" -f "$list" --top "$top" "$@" ;;
  rtl) exec poppy sim --threads "$threads" --build-threads "$threads" -f "$list" --top "$top" "$@" ;;
  *) echo "sim.sh: mode gate or rtl, not $mode" >&2; exit 2 ;;
esac
