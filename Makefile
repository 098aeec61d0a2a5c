# Physical flow of the block. Each stage runs again only when the content
# of its inputs changed (see build/stamps).

include tools/tools.mk

TOP := rrb
RTL := $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/rrb_func.sdc
SDC_SHIFT := constraints/rrb_shift.sdc
SDC_ALL := $(SDC_FUNC) $(SDC_SHIFT) constraints/rrb_common.sdc

# threads and the cores they are pinned to
THREADS ?= 6
CPUS ?= 0-5
PIN := taskset -c $(CPUS)
export TMPDIR := /tmp

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ORFS := $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/build/flow NUM_CORES=$(THREADS)
RESULTS := build/flow/results/asap7/$(TOP)/base

STAMPS := build/stamps
FLOOR_HOOKS := flow/config.mk flow/scan_swap.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_HOOKS := flow/config.mk flow/scan_stitch.tcl flow/pins.tcl flow/global_place.tcl flow/global_place_done.tcl

.PHONY: synth floorplan place picture flow-ci check-floorplan test-flow-checks clean-flow FORCE

synth: build/synth/$(TOP).v
floorplan: build/floorplan/$(TOP).def
place: build/place/$(TOP).def
picture: runs/$(TOP)_placed.png

# content keys
KEY_synth = $(RTL) $(SYNTHESIS_SCRIPT) tools/tools.mk $(SDC_ALL)
KEY_floorplan = build/synth/$(TOP).v $(FLOOR_HOOKS) tools/tools.mk $(SDC_ALL)
KEY_global = build/floorplan/$(TOP).def $(PLACE_HOOKS) tools/tools.mk $(SDC_ALL)
KEY_detail = build/global/$(TOP).def flow/config.mk flow/report_placed.tcl tools/tools.mk $(SDC_ALL)

.SECONDEXPANSION:
$(STAMPS)/%.key: $$(KEY_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(KEY_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
build/synth/$(TOP).v: $(STAMPS)/synth.key
	@mkdir -p build/synth
	$(PIN) $(SYNTHESIZER) $(SYNTHESIS_SCRIPT) build/synth $(SDC_FUNC) $(TOP) $(RTL) 2>&1 | tee build/synth/synth.log
	@test -s $@

# floorplan: outline, macros, taps, grid and the scan flops
build/floorplan/$(TOP).def: $(STAMPS)/floorplan.key
	@mkdir -p build/floorplan
	$(ORFS) do-yosys do-1_synth do-floorplan
	RRB_ODB=$(RESULTS)/2_floorplan.odb RRB_DEF=$@ $(PIN) $(PLACE_ROUTE) -exit flow/write_def.tcl

# global placement with stitched chains and placed pins
build/global/$(TOP).def: $(STAMPS)/global.key
	@mkdir -p build/global
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	RRB_ODB=$(RESULTS)/3_3_place_gp.odb RRB_DEF=$@ RRB_NETLIST=build/global/$(TOP).v \
	  $(PIN) $(PLACE_ROUTE) -exit flow/write_def.tcl

# repair and detailed placement
build/place/$(TOP).def: $(STAMPS)/detail.key
	@mkdir -p build/place
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	RRB_ODB=$(RESULTS)/3_place.odb RRB_DEF=$@ RRB_NETLIST=build/place/$(TOP).v \
	  $(PIN) $(PLACE_ROUTE) -exit flow/write_def.tcl
	RRB_ODB=$(RESULTS)/3_place.odb RRB_SDC_FILE=$(SDC_FUNC) \
	  $(PIN) $(PLACE_ROUTE) -exit flow/report_placed.tcl > build/place/timing.rpt

runs/$(TOP)_placed.png: build/place/$(TOP).def flow/picture.tcl
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen RRB_DEF=$< RRB_PNG=$@ $(PIN) openroad -exit flow/picture.tcl

# CI: the flow through global placement, its checks, the equivalence of
# its last netlist with the RTL, and the early sign-off on its layout
LEFS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)

flow-ci: build/global/$(TOP).def
	RRB_ODB=$(RESULTS)/2_floorplan.odb $(PIN) $(PLACE_ROUTE) -exit flow/check_grid.tcl
	RRB_ODB=$(RESULTS)/3_3_place_gp.odb RRB_SDC_FILES="$(SDC_FUNC) $(SDC_SHIFT)" \
	  $(PIN) $(PLACE_ROUTE) -exit flow/check_placed.tcl
	python3 scripts/check_floorplan.py --floorplan build/floorplan/$(TOP).def \
	  --placed build/global/$(TOP).def --lef $(LEFS)
	$(PIN) $(EQUIV_CHECK) build/global/$(TOP).v build/synth/stages build/equiv $(RTL)
	$(PIN) signoff run signoff/rrb.toml --early build/global/$(TOP).def

check-floorplan: build/place/$(TOP).def
	python3 scripts/check_floorplan.py --floorplan build/floorplan/$(TOP).def \
	  --placed build/place/$(TOP).def --legal --lef $(LEFS)

# the checks above must reject deliberately bad inputs
test-flow-checks: build/global/$(TOP).def
	python3 -m pytest -q tests/test_check_floorplan.py
	! RRB_ODB=$(RESULTS)/3_3_place_gp.odb RRB_SDC_FILES=tests/cases/placed_bad/rrb_bad.sdc \
	  $(PIN) $(PLACE_ROUTE) -exit flow/check_placed.tcl

clean-flow:
	rm -rf build/flow build/floorplan build/global build/place $(STAMPS)
