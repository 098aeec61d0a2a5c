# The 900 MHz grade: the base's outline, macros, grid and settings, with
# its own netlist and mission-mode constraints.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export SYNTH_NETLIST_FILES = $(RRB_ROOT)/build/rrb_900/synth/rrb.v
export SDC_FILE = $(RRB_ROOT)/constraints/rrb_900_func.sdc

# Chip integration swaps the grade's LEF for the base's, so the pins are
# placed where the base's stand before the pin placer runs, which then
# leaves them.
export PRE_IO_PLACEMENT_TCL = $(RRB_ROOT)/flow/rrb_900/base_pins.tcl
