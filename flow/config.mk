export RRB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(RRB_ROOT)/tools/tools.mk

# design
export DESIGN_NAME = rrb
export DESIGN_NICKNAME = rrb
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(RRB_ROOT)/rtl/*.sv))
export SYNTH_NETLIST_FILES = $(RRB_ROOT)/build/synth/rrb.v
export SDC_FILE = $(RRB_ROOT)/constraints/rrb_func.sdc

# SDC_FILE is gone by the time the tree is built, so the re-read uses this
export RRB_SDC_FILE = $(SDC_FILE)

# libraries: LVT is the primary flavour (taps, ties, fill, clock cells)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACROS = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# The platform assigns this list after the design's settings, so it is
# overridden. DFFHQx4 has no scan twin, and scan flops and clock gates are
# placed by hand.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# floorplan: the outline of the frozen RTL, held fixed for chip integration
# (derived in doc/floorplan.rst)
export DIE_AREA = 0 0 491.851 126.203
export CORE_AREA = 1.08 2.16 490.752 123.93
export POST_FLOORPLAN_TCL = $(RRB_ROOT)/flow/scan_swap.tcl

# macros and keep-outs
export MACRO_PLACEMENT_TCL = $(RRB_ROOT)/flow/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# taps and power grid
export TAPCELL_TCL = $(RRB_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(RRB_ROOT)/flow/pdn.tcl

# routing layers: signals on M2 to M7, M8 and M9 carry the supplies
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement: at 0.50 the placer packed the logic around the center and
# left the ends of the strip empty, and global routing overflowed by
# 13,781 tracks in the south band east of the center; 0.35 is just above
# the least density that fits (0.31)
export PLACE_DENSITY = 0.35
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RRB_ROOT)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(RRB_ROOT)/flow/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(RRB_ROOT)/flow/global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(RRB_ROOT)/flow/global_place_done.tcl

# clock tree: the macros' clock pins join the register tree after it is
# built, and the SDC is read again so that port budgets count from the
# mean clock arrival
export PRE_CTS_TCL = $(RRB_ROOT)/flow/cts_macros.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RRB_ROOT)/flow/post_cts.tcl

# global routing: own layer adjustments, and a last full pass after the
# repairs
export PRE_GLOBAL_ROUTE_TCL = $(RRB_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(RRB_ROOT)/flow/global_route_done.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(RRB_ROOT)/flow/final_report.tcl

# Hold is repaired at the fast corner with 15 ps in hand: flat timing of
# the block inside a top has read 4 to 6 ps worse.
export HOLD_SLACK_MARGIN = 15
