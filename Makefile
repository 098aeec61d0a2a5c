# Physical flow of the block. Each stage runs again only when the content
# of its inputs changed (see build/stamps).

include tools/tools.mk

TOP := rrb
RTL := $(sort $(wildcard rtl/*.sv))

# The level to build: the base (rrb) or the 900 MHz grade (rrb_900), each
# with its own mission-mode constraints, flow settings and build folder.
# Both shift alike.
LEVEL ?= rrb
ifeq ($(LEVEL),rrb)
BUILD := build
VIEWS := build/views/base
DESIGN_FILE := design.json
SDC_FUNC := constraints/rrb_func.sdc
FLOW_CONFIG := flow/config.mk
FLOW_SETTINGS := flow/config.mk
else ifeq ($(LEVEL),rrb_900)
BUILD := build/rrb_900
VIEWS := build/views/rrb_900
DESIGN_FILE := design_900.json
SDC_FUNC := constraints/rrb_900_func.sdc
FLOW_CONFIG := flow/rrb_900/config.mk
FLOW_SETTINGS := flow/config.mk $(sort $(wildcard flow/rrb_900/*))
else
$(error LEVEL is rrb or rrb_900, not $(LEVEL))
endif
SDC_SHIFT := constraints/rrb_shift.sdc
SDC_ALL := $(SDC_FUNC) $(SDC_SHIFT) constraints/rrb_common.sdc

# threads and the cores they are pinned to; the sign-off runs' own job
# count does not change their figures
THREADS ?= 8
CPUS ?= 0-7
SIGNOFF_JOBS ?= $(THREADS)
PIN := taskset -c $(CPUS)
export TMPDIR := /tmp

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ORFS := $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(BUILD)/flow NUM_CORES=$(THREADS)
RESULTS := $(BUILD)/flow/results/asap7/$(TOP)/base

STAMPS := $(BUILD)/stamps
FLOOR_HOOKS := $(FLOW_SETTINGS) flow/scan_swap.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_HOOKS := $(FLOW_SETTINGS) flow/scan_stitch.tcl flow/pins.tcl flow/global_place.tcl flow/global_place_done.tcl flow/spares.tcl flow/spares.txt

.PHONY: synth floorplan place picture flow-ci check-floorplan test-flow-checks clean-flow FORCE
.PHONY: cts route gds views signoff signoff-quick routed-picture

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).def
place: $(BUILD)/place/$(TOP).def
picture: runs/$(LEVEL)_placed.png
cts: $(BUILD)/cts/$(TOP).def
route: $(BUILD)/route/$(TOP).def
gds: $(BUILD)/final/$(TOP).gds
routed-picture: runs/$(LEVEL)_routed.png

# content keys
KEY_synth = $(RTL) $(SYNTHESIS_SCRIPT) tools/tools.mk $(SDC_ALL)
KEY_floorplan = $(BUILD)/synth/$(TOP).v $(FLOOR_HOOKS) tools/tools.mk $(SDC_ALL)
KEY_global = $(BUILD)/floorplan/$(TOP).def $(PLACE_HOOKS) tools/tools.mk $(SDC_ALL)
KEY_detail = $(BUILD)/global/$(TOP).def $(FLOW_SETTINGS) flow/report_placed.tcl tools/tools.mk $(SDC_ALL)
KEY_cts = $(BUILD)/place/$(TOP).def $(FLOW_SETTINGS) flow/cts_macros.tcl flow/post_cts.tcl flow/report_stage.tcl \
  flow/corner_libs.tcl tools/tools.mk $(SDC_ALL)
KEY_route = $(BUILD)/cts/$(TOP).def $(FLOW_SETTINGS) flow/global_route.tcl flow/global_route_done.tcl flow/loop_registers.tcl tools/tools.mk $(SDC_ALL)
KEY_finish = $(BUILD)/route/$(TOP).def $(FLOW_SETTINGS) flow/clock_slew.tcl flow/via_rc.tcl flow/fillers.tcl \
  flow/eco.tcl flow/shift_hold.tcl flow/mode_slack.tcl scripts/mode_margins.py flow/final_report.tcl \
  flow/report_stage.tcl flow/corner_libs.tcl tools/tools.mk $(SDC_ALL)

.SECONDEXPANSION:
$(STAMPS)/%.key: $$(KEY_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(KEY_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
$(BUILD)/synth/$(TOP).v: $(STAMPS)/synth.key
	@mkdir -p $(BUILD)/synth
	$(PIN) $(SYNTHESIZER) $(SYNTHESIS_SCRIPT) $(BUILD)/synth $(SDC_FUNC) $(TOP) $(RTL) 2>&1 | tee $(BUILD)/synth/synth.log
	@test -s $@

# Synthesis of the frozen RTL must give the same netlist, byte for byte,
# so that only assertions may be added to the RTL after its freeze.
FROZEN_RTL := f9790c7
.PHONY: frozen-netlist
frozen-netlist: build/synth/$(TOP).v
	rm -rf build/frozen
	mkdir -p build/frozen
	git archive $(FROZEN_RTL) rtl | tar -x -C build/frozen
	$(PIN) $(SYNTHESIZER) $(SYNTHESIS_SCRIPT) build/frozen/synth $(SDC_FUNC) $(TOP) \
	  $$(ls build/frozen/rtl/*.sv | sort) > build/frozen/synth.log 2>&1 || { tail -20 build/frozen/synth.log; exit 1; }
	cmp build/frozen/synth/$(TOP).v build/synth/$(TOP).v
	@echo "frozen-netlist: synthesis of $(FROZEN_RTL) gives build/synth/$(TOP).v"

# floorplan: outline, macros, taps, grid and the scan flops
$(BUILD)/floorplan/$(TOP).def: $(STAMPS)/floorplan.key
	@mkdir -p $(BUILD)/floorplan
	$(ORFS) do-yosys do-1_synth do-floorplan
	RRB_ODB=$(RESULTS)/2_floorplan.odb RRB_DEF=$@ $(PIN) $(PLACE_ROUTE) -exit flow/write_def.tcl

# global placement with stitched chains and placed pins
$(BUILD)/global/$(TOP).def: $(STAMPS)/global.key
	@mkdir -p $(BUILD)/global
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	RRB_ODB=$(RESULTS)/3_3_place_gp.odb RRB_DEF=$@ RRB_NETLIST=$(BUILD)/global/$(TOP).v \
	  $(PIN) $(PLACE_ROUTE) -exit flow/write_def.tcl

# repair and detailed placement
$(BUILD)/place/$(TOP).def: $(STAMPS)/detail.key
	@mkdir -p $(BUILD)/place
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	RRB_ODB=$(RESULTS)/3_place.odb RRB_DEF=$@ RRB_NETLIST=$(BUILD)/place/$(TOP).v \
	  $(PIN) $(PLACE_ROUTE) -exit flow/write_def.tcl
	RRB_ODB=$(RESULTS)/3_place.odb RRB_SDC_FILE=$(SDC_FUNC) \
	  $(PIN) $(PLACE_ROUTE) -exit flow/report_placed.tcl > $(BUILD)/place/timing.rpt

# timing of a stage at each corner, one corner a session
REPORTS := $(BUILD)/flow/reports/asap7/$(TOP)/base
define stage_report
	for corner in slow fast; do \
	  RRB_CORNER=$$corner RRB_ODB=$(1) RRB_SDC_FILE=$(SDC_FUNC) $(2) \
	    $(PIN) $(PLACE_ROUTE) -exit flow/report_stage.tcl || exit 1; \
	done
endef

# clock trees, with the macros on the register tree
$(BUILD)/cts/$(TOP).def: $(STAMPS)/cts.key
	@mkdir -p $(BUILD)/cts
	$(ORFS) do-4_1_cts do-4_cts
	RRB_ODB=$(RESULTS)/4_cts.odb RRB_DEF=$@ $(PIN) $(PLACE_ROUTE) -exit flow/write_def.tcl
	$(call stage_report,$(RESULTS)/4_cts.odb) > $(BUILD)/cts/timing.rpt

# Global routing must leave no overflow before detailed routing starts.
$(BUILD)/route/$(TOP).def: $(STAMPS)/route.key
	@mkdir -p $(BUILD)/route
	rm -f $(REPORTS)/congestion*.rpt
	$(ORFS) do-5_1_grt
	@if grep -qs "violation type" $(REPORTS)/congestion_final.rpt; then \
	  echo "global routing overflows: $(REPORTS)/congestion_final.rpt"; exit 1; fi
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	RRB_ODB=$(RESULTS)/5_route.odb RRB_DEF=$@ $(PIN) $(PLACE_ROUTE) -exit flow/write_def.tcl
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_routed.odb

# both modes timed after a step of the finish stage, one session each
define mode_slack
	for mode in func shift; do \
	  sdc=$(SDC_FUNC); [ $$mode = shift ] && sdc=$(SDC_SHIFT); \
	  RRB_ODB=$(RESULTS)/5_route.odb RRB_SPEF=$(2) RRB_SDC_FILE=$$sdc RRB_MODE=$$mode RRB_STEP=$(1) \
	    $(PIN) $(PLACE_ROUTE) -exit flow/mode_slack.tcl > $(BUILD)/final/mode_$${mode}_$(1).log 2>&1 \
	    || { tail -20 $(BUILD)/final/mode_$${mode}_$(1).log; exit 1; }; \
	  grep '^mode ' $(BUILD)/final/mode_$${mode}_$(1).log | tee -a $(BUILD)/final/modes.txt; \
	done
endef

# clock slew and timing repair on the routed database, which they change in
# place from the router's copy, then the final report and the GDS; the
# repair keeps to the cells that the flow may use, and its mission and shift
# passes must leave the other mode above the margins or where it was
DONT_USE := $(shell sed -n 's/^override export DONT_USE_CELLS = //p' flow/config.mk)
ECO_SETUP_MARGIN := 40
ECO_HOLD_MARGIN := 15
$(BUILD)/final/$(TOP).gds: $(STAMPS)/finish.key
	@mkdir -p $(BUILD)/final
	rm -f $(BUILD)/final/modes.txt
	cp $(RESULTS)/5_route_routed.odb $(RESULTS)/5_route.odb
	RRB_ODB=$(RESULTS)/5_route.odb RRB_SDC_FILE=$(SDC_FUNC) \
	  $(PIN) $(PLACE_ROUTE) -exit flow/clock_slew.tcl > $(BUILD)/final/clock_slew.log 2>&1 || { tail -20 $(BUILD)/final/clock_slew.log; exit 1; }
	grep '^clock slew' $(BUILD)/final/clock_slew.log
	$(call mode_slack,routed,$(RESULTS)/5_route_clock.spef)
	for pass in mission shift; do \
	  sdc=$(SDC_FUNC); [ $$pass = shift ] && sdc=$(SDC_SHIFT); \
	  log=$(BUILD)/final/eco_$$(basename $$sdc .sdc).log; \
	  RRB_ODB=$(RESULTS)/5_route.odb RRB_SDC_FILE=$$sdc RRB_DONT_USE="$(DONT_USE)" \
	    RRB_SETUP_MARGIN=$(ECO_SETUP_MARGIN) RRB_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    $(PIN) $(PLACE_ROUTE) -exit flow/eco.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -E '^(routed|shift hold|after the ECO)' $$log; \
	  $(call mode_slack,$$pass,$(RESULTS)/5_route.spef); \
	done
	python3 scripts/mode_margins.py --setup-margin $(ECO_SETUP_MARGIN) --hold-margin $(ECO_HOLD_MARGIN) \
	  $(BUILD)/final/modes.txt
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(RESULTS)/6_final.def $(BUILD)/final/$(TOP).def
	cp $(RESULTS)/6_final.v $(BUILD)/final/$(TOP).v
	cp $(RESULTS)/6_final.gds $@
	$(call stage_report,$(RESULTS)/6_final.odb,RRB_SPEF=$(RESULTS)/6_final.spef) > $(BUILD)/final/timing.rpt

# hold buffers of each pass of the final repair, by check and mode
.PHONY: hold-repair
hold-repair: $(BUILD)/final/$(TOP).gds
	python3 scripts/hold_repair.py --results $(RESULTS) --func-sdc $(SDC_FUNC) --shift-sdc $(SDC_SHIFT) \
	  --work $(BUILD)/hold_repair --place-route "$(PIN) $(PLACE_ROUTE)"

runs/$(LEVEL)_routed.png: $(BUILD)/final/$(TOP).gds flow/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen RRB_DEF=$(BUILD)/final/$(TOP).def RRB_PNG=$@ \
	  $(PIN) openroad -exit flow/picture_routed.tcl

# hand-off views of each revision: GDS, LEF, netlist, an SDC for each mode
# that stands alone, and SPEF and Liberty at each corner, the models from
# constraints without the driving cell; $(1) database, $(2) GDS, $(3) folder
define write_views
	@mkdir -p $(3)
	grep -v set_driving_cell constraints/rrb_common.sdc > $(3)/rrb_common_model.sdc
	sed 's|constraints/rrb_common.sdc|$(3)/rrb_common_model.sdc|' $(SDC_FUNC) > $(3)/rrb_func_model.sdc
	for corner in slow typical fast; do \
	  RRB_CORNER=$$corner RRB_ODB=$(1) RRB_SDC_FILE=$(3)/rrb_func_model.sdc RRB_VIEWS=$(3) \
	    $(PIN) $(PLACE_ROUTE) -exit flow/views.tcl || exit 1; \
	done
	for entry in func:$(SDC_FUNC) shift:$(SDC_SHIFT); do \
	  mode=$${entry%%:*}; mode_sdc=$${entry#*:}; \
	  RRB_CORNER=slow RRB_HANDOFF=$$mode RRB_ODB=$(1) RRB_SDC_FILE=$$mode_sdc \
	    RRB_VIEWS=$(3) $(PIN) $(PLACE_ROUTE) -exit flow/views.tcl || exit 1; \
	  tclsh flow/handoff_sdc.tcl $$mode_sdc $(3)/reference_$$mode.tcl > $(3)/rrb_$$mode.sdc || exit 1; \
	  for sdc in $$mode_sdc $(3)/rrb_$$mode.sdc; do \
	    RRB_CORNER=slow RRB_ODB=$(1) RRB_SDC_FILE=$$sdc RRB_SPEF=$(3)/rrb_slow.spef \
	      $(PIN) $(PLACE_ROUTE) -exit flow/sdc_slack.tcl | grep -E '^(max|min) ' > $(3)/slack_$$(basename $$(dirname $$sdc))_$$mode.txt; \
	  done; \
	  cmp $(3)/slack_constraints_$$mode.txt $(3)/slack_$$(basename $(3))_$$mode.txt || \
	    { echo "the hand-off SDC of $$mode times the block differently"; exit 1; }; \
	  test $$(wc -l < $(3)/slack_constraints_$$mode.txt) -eq 6 || exit 1; \
	done
	cp $(2) $(3)/$(TOP).gds
endef

.PHONY: views views-base views-eco views-900 views-900-eco views-level views-metal views-900-metal
views: views-base views-eco views-900 views-900-eco views-metal views-900-metal

views-base: views-level

# The grade's LEF must swap for the base's: every pin the same.
views-900: views-base
	$(MAKE) --no-print-directory views-level LEVEL=rrb_900
	python3 scripts/compare_pins.py build/views/base/$(TOP).lef build/views/rrb_900/$(TOP).lef

# The grade places its pins where the base's pin placer put them. The file
# is committed, so that the grade builds without the base's layout; this
# writes it again from the base's placement.
.PHONY: grade-pins
grade-pins: build/global/$(TOP).def
	{ echo "# generated by make grade-pins from the base's pin placement: the grade keeps"; \
	  echo "# every pin's position, side and layer"; \
	  grep '^place_pin' build/flow/results/asap7/$(TOP)/base/3_2_place_iop.tcl; } > flow/rrb_900/base_pins.tcl

views-level: $(BUILD)/final/$(TOP).gds flow/views.tcl flow/handoff_sdc.tcl flow/sdc_slack.tcl flow/corner_libs.tcl
	$(call write_views,$(RESULTS)/6_final.odb,$(BUILD)/final/$(TOP).gds,$(VIEWS))

views-eco: flow/views.tcl flow/handoff_sdc.tcl flow/sdc_slack.tcl flow/corner_libs.tcl
	$(MAKE) --no-print-directory eco-layout ECO_CPUS=$(CPUS) ECO_CORES=$(THREADS)
	$(call write_views,$(ECO_DIR)/final/$(TOP).odb,$(ECO_DIR)/final/$(TOP).gds,$(ECO_VIEWS))

views-900-eco: views-base
	$(MAKE) --no-print-directory views-eco LEVEL=rrb_900
	python3 scripts/compare_pins.py build/views/base/$(TOP).lef build/views/rrb_900_eco/$(TOP).lef

# the metal-only revisions: every LEF pin the base's
views-metal: views-base flow/views.tcl flow/handoff_sdc.tcl flow/sdc_slack.tcl flow/corner_libs.tcl
	$(MAKE) --no-print-directory $(METAL_FINAL)/$(TOP).gds ECO_CPUS=$(CPUS) ECO_CORES=$(THREADS)
	$(call write_views,$(METAL_FINAL)/$(TOP).odb,$(METAL_FINAL)/$(TOP).gds,$(METAL_VIEWS))
	python3 scripts/compare_pins.py build/views/base/$(TOP).lef $(METAL_VIEWS)/$(TOP).lef

views-900-metal: views-base
	$(MAKE) --no-print-directory views-metal LEVEL=rrb_900

# Sign-off of the layout built from this checkout (outside CI), then the
# project's own checks on the final layout and netlist: the scan shift, the
# four-state run, the SLVT share and the floorplan targets. Every part runs
# even when one before it fails; the target fails if any part did.
# SIGNOFF_FLAGS may add --record. The quick run judges slack and the
# electrical limits only, between layouts.
SIGNOFF_FLAGS ?=
.PHONY: level-signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory level-signoff LEVEL=rrb || status=1; \
	$(MAKE) --no-print-directory -k eco-signoff LEVEL=rrb || status=1; \
	$(MAKE) --no-print-directory level-signoff LEVEL=rrb_900 || status=1; \
	$(MAKE) --no-print-directory -k eco-signoff LEVEL=rrb_900 || status=1; \
	$(MAKE) --no-print-directory -k metal-signoff LEVEL=rrb || status=1; \
	$(MAKE) --no-print-directory -k metal-signoff LEVEL=rrb_900 || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a part failed (see above)"; fi; \
	exit $$status

level-signoff: $(BUILD)/final/$(TOP).gds
	@status=0; \
	$(PIN) signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	$(MAKE) --no-print-directory -k checks NETLIST=$(BUILD)/final/$(TOP).v || status=1; \
	exit $$status

# The ECO revision of the level: its layout stage on the level's routed
# database and the stage's own checks (count against the level, equivalence,
# scan shift, loop slack), its sign-off, and the project's checks on its
# layout and RTL.
.PHONY: eco-signoff
eco-signoff: $(BUILD)/final/$(TOP).gds
	@status=0; \
	$(MAKE) --no-print-directory -k eco-layout ECO_CPUS=$(CPUS) ECO_CORES=$(THREADS) || status=1; \
	$(PIN) signoff run signoff/$(ECO_LEVEL).toml -D eco=$(ECO_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(call check_legal,$(ECO_DIR)/final/$(TOP).def) || status=1; \
	$(MAKE) --no-print-directory sim-x DESIGN=$(ECO_DIR)/src/design.json CHECKS=$(ECO_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory sim-release DESIGN=$(ECO_DIR)/src/design.json CHECKS=$(ECO_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory vt-share NETLIST=$(ECO_DIR)/final/$(TOP).v || status=1; \
	exit $$status

# The metal-only revision of the level: the stage on the level's routed
# database with its own checks, its sign-off, and the project's checks on
# its layout with the used spares as live cells.
.PHONY: metal-signoff
metal-signoff: $(BUILD)/final/$(TOP).gds
	@status=0; \
	$(MAKE) --no-print-directory -k metal-layout metal-masks ECO_CPUS=$(CPUS) ECO_CORES=$(THREADS) || status=1; \
	$(PIN) signoff run signoff/$(METAL_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory metal-check-floorplan || status=1; \
	$(MAKE) --no-print-directory vt-share NETLIST=$(METAL_FINAL)/$(TOP).v || status=1; \
	exit $$status

signoff-quick: $(BUILD)/final/$(TOP).gds
	$(PIN) signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) --only slack,electrical --out $(BUILD)/signoff-quick

runs/$(LEVEL)_placed.png: $(BUILD)/place/$(TOP).def flow/picture.tcl
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen RRB_DEF=$< RRB_PNG=$@ $(PIN) openroad -exit flow/picture.tcl

# CI: the flow through global placement, its checks, the equivalence of
# its last netlist with the RTL, and the early sign-off on its layout
LEFS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)

flow-ci: $(BUILD)/global/$(TOP).def
	RRB_ODB=$(RESULTS)/2_floorplan.odb $(PIN) $(PLACE_ROUTE) -exit flow/check_grid.tcl
	RRB_ODB=$(RESULTS)/3_3_place_gp.odb RRB_SDC_FILES="$(SDC_FUNC) $(SDC_SHIFT)" \
	  $(PIN) $(PLACE_ROUTE) -exit flow/check_placed.tcl
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/$(TOP).def \
	  --placed $(BUILD)/global/$(TOP).def --lef $(LEFS) --config $(FLOW_CONFIG)
	$(PIN) $(EQUIV_CHECK) $(BUILD)/global/$(TOP).v $(BUILD)/synth/stages $(BUILD)/equiv $(RTL)
	$(PIN) signoff run signoff/$(LEVEL).toml --early $(BUILD)/global/$(TOP).def

# the floorplan targets on a legal layout: the placed one, or the final one
check_legal = python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/$(TOP).def \
  --placed $(1) --legal --lef $(LEFS) --config $(FLOW_CONFIG)

check-floorplan: $(BUILD)/place/$(TOP).def
	$(call check_legal,$<)

.PHONY: check-final
check-final: $(BUILD)/final/$(TOP).gds
	$(call check_legal,$(BUILD)/final/$(TOP).def)

# the checks above must reject deliberately bad inputs
test-flow-checks: build/global/$(TOP).def
	python3 -m pytest -q tests/test_check_floorplan.py
	! RRB_ODB=$(RESULTS)/3_3_place_gp.odb RRB_SDC_FILES=tests/cases/placed_bad/rrb_bad.sdc \
	  $(PIN) $(PLACE_ROUTE) -exit flow/check_placed.tcl

clean-flow:
	rm -rf $(BUILD)/flow $(BUILD)/floorplan $(BUILD)/global $(BUILD)/place $(STAMPS)

# the landing test: model and check tests, the bench with its mutants, and
# the flow through global placement
.PHONY: test test-python bench-ci
SIGNOFF_CORES ?= 8

test: test-python bench-ci flow-ci
	$(MAKE) --no-print-directory bench-ci flow-ci LEVEL=rrb_900
	$(MAKE) --no-print-directory eco-bench-ci
	$(MAKE) --no-print-directory eco-bench-ci LEVEL=rrb_900
	$(MAKE) --no-print-directory test-wait-ends

test-python:
	python3 -m pytest -q tests

# The grade runs the same bench at its own period, on the same RTL, so
# coverage and mutants are the base's.
bench-ci:
ifeq ($(LEVEL),rrb)
	signoff run signoff/rrb.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j $(SIGNOFF_CORES)
else
	signoff run signoff/$(LEVEL).toml --only design,bench --out $(BUILD)/signoff-ci -j $(SIGNOFF_CORES)
endif

# Project checks that sign-off does not make: a scan shift through every
# chain, a four-state run of the RTL, the reset releases from drawn start
# states, and the Vt share. NETLIST defaults to the latest netlist with
# stitched chains.
include tools/sim.mk

.PHONY: checks scan-shift sim-x sim-release vt-share test-checks
CHECKS := $(BUILD)/checks
NETLIST ?= $(firstword $(wildcard $(BUILD)/final/$(TOP).v) $(BUILD)/place/$(TOP).v)
CHECK_PIN := $(if $(CHECK_CPUS),taskset -c $(CHECK_CPUS))
DESIGN ?= $(DESIGN_FILE)

checks: scan-shift sim-x sim-release vt-share

scan-shift:
	$(CHECK_PIN) python3 scripts/scan_shift.py --netlist $(NETLIST) --work $(CHECKS)/scan \
	  --simulator "$(SIM_GATE)"

sim-x:
	$(CHECK_PIN) python3 scripts/sim_x.py --work $(CHECKS)/sim_x --simulator "$(SIM_RTL)" --design $(DESIGN)

sim-release:
	$(CHECK_PIN) python3 scripts/sim_release.py --work $(CHECKS)/sim_release --simulator "$(SIM_START)" --design $(DESIGN)

vt-share:
	python3 scripts/vt_share.py $(NETLIST)

# each check must reject its bad inputs with the fault that the case names
test-checks:
	python3 -m pytest -q tests/test_vt_share.py
	@mkdir -p $(CHECKS)
	for case in tests/cases/scan_bad/*.txt; do \
	  name=$$(basename $$case .txt); \
	  scripts/expect_fault.sh $$case $(CHECKS)/scan_$$name.log \
	    $(CHECK_PIN) python3 scripts/scan_shift.py --netlist $(NETLIST) --work $(CHECKS)/scan_$$name \
	    --simulator "$(SIM_GATE)" --bad $$case || exit 1; \
	done
	for case in tests/cases/sim_x_bad/*.txt; do \
	  name=$$(basename $$case .txt); \
	  scripts/expect_fault.sh $$case $(CHECKS)/sim_x_$$name.log \
	    $(CHECK_PIN) python3 scripts/sim_x.py --work $(CHECKS)/sim_x_$$name \
	    --simulator "$(SIM_RTL)" --bad $$case || exit 1; \
	done
	for case in tests/cases/release_bad/*.txt; do \
	  name=$$(basename $$case .txt); \
	  scripts/expect_fault.sh $$case $(CHECKS)/release_$$name.log \
	    $(CHECK_PIN) python3 scripts/sim_release.py --work $(CHECKS)/release_$$name \
	    --simulator "$(SIM_START)" --bad $$case || exit 1; \
	done
	for case in tests/cases/mode_bad/*.txt; do \
	  name=$$(basename $$case .txt); \
	  scripts/expect_fault.sh $$case $(CHECKS)/mode_$$name.log \
	    python3 scripts/mode_margins.py --setup-margin $(ECO_SETUP_MARGIN) --hold-margin $(ECO_HOLD_MARGIN) \
	    $(BUILD)/final/modes.txt --bad $$case || exit 1; \
	done
	for case in tests/cases/bound_bad/*.txt; do \
	  name=$$(basename $$case .txt); \
	  scripts/expect_fault.sh $$case $(CHECKS)/bound_$$name.log \
	    $(CHECK_PIN) python3 scripts/run_bench.py "$(SIM_RTL)" $(CHECKS)/bound_$$name \
	    --run "$$(sed -n 's/^run=//p' $$case)" --bad $$case || exit 1; \
	done
	for case in tests/cases/masks_bad/*.txt; do \
	  name=$$(basename $$case .txt); \
	  $(PYTHON_EXE) tests/gds_pair.py $$case $(CHECKS)/masks_$$name || exit 1; \
	  scripts/expect_fault.sh $$case $(CHECKS)/masks_$$name.log \
	    $(PYTHON_EXE) scripts/gds_layers.py $(CHECKS)/masks_$$name/base.gds $(CHECKS)/masks_$$name/revision.gds \
	    --metal-only --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp || exit 1; \
	done
	$(MAKE) --no-print-directory test-waits
	$(MAKE) --no-print-directory eco-test-spares ECO_CPUS=$(CPUS) ECO_CORES=$(THREADS)
	$(MAKE) --no-print-directory metal-test-checks ECO_CPUS=$(CPUS) ECO_CORES=$(THREADS)
	$(MAKE) --no-print-directory metal-test-checks LEVEL=rrb_900 ECO_CPUS=$(CPUS) ECO_CORES=$(THREADS)

# The bench's wait-state check passes on the design at both periods of the
# interface, and rejects a handshake one hclk cycle slower and a period that
# the interface does not give. A case without a file= line keeps the RTL.
.PHONY: test-waits
test-waits:
	@mkdir -p $(CHECKS)
	for period in 1.25 1.111; do \
	  $(CHECK_PIN) python3 scripts/run_bench.py "$(SIM_RTL)" $(CHECKS)/waits_good_$$period \
	    --run +test=ahb --period $$period || exit 1; \
	done
	for case in tests/cases/waits_bad/*.txt; do \
	  name=$$(basename $$case .txt); \
	  bad=$$(grep -q '^file=' $$case && echo "--bad $$case"); \
	  scripts/expect_fault.sh $$case $(CHECKS)/waits_$$name.log \
	    $(CHECK_PIN) python3 scripts/run_bench.py "$(SIM_RTL)" $(CHECKS)/waits_$$name \
	    --run "$$(sed -n 's/^run=//p' $$case)" --period "$$(sed -n 's/^period=//p' $$case)" $$bad || exit 1; \
	done
	for case in tests/cases/ends_bad/*.txt; do \
	  name=$$(basename $$case .txt); \
	  scripts/expect_fault.sh $$case $(CHECKS)/ends_$$name.log \
	    $(CHECK_PIN) python3 scripts/wait_ends.py "$(SIM_RTL)" $(CHECKS)/ends_$$name \
	    --periods $$(sed -n 's/^periods=//p' $$case) --offsets $$(sed -n 's/^offsets=//p' $$case) \
	    --runs $$(sed -n 's/^runs=//p' $$case) || exit 1; \
	done

# worst slack of the accept, allocate and complete loop on the placed block
.PHONY: loop-slack
loop-slack: $(BUILD)/place/$(TOP).def flow/report_loop.tcl flow/loop_registers.tcl flow/corner_libs.tcl
	RRB_ODB=$(RESULTS)/3_place.odb RRB_SDC_FILE=$(SDC_FUNC) \
	  $(PIN) $(PLACE_ROUTE) -exit flow/report_loop.tcl | tee $(BUILD)/place/loop.rpt | grep "loop worst slack"

# where the loop's cells, its worst path and the spare clusters beside them
# stand on the placed block
.PHONY: loop-placement
loop-placement: $(BUILD)/place/$(TOP).def flow/report_loop_placement.tcl flow/loop_registers.tcl flow/corner_libs.tcl
	RRB_ODB=$(RESULTS)/3_place.odb RRB_SDC_FILE=$(SDC_FUNC) \
	  $(PIN) $(PLACE_ROUTE) -exit flow/report_loop_placement.tcl > $(BUILD)/place/loop_placement.rpt
	grep -E "^(u_loop|within|spare cluster|path)" $(BUILD)/place/loop_placement.rpt

include eco/eco.mk
include eco/metal.mk
include tools/prove.mk

# The bus runs at five hclk offsets, on both revisions and at both periods
# of the interface. Every end of every wait-state range must be reached.
WAIT_OFFSETS := 120.5 370.5 620.5 870.5 1120.5
WAIT_JOBS ?= 4
.PHONY: test-wait-ends
test-wait-ends: $(ECO_SRC)/design.json
	$(CHECK_PIN) python3 scripts/wait_ends.py "$(SIM_RTL)" $(CHECKS)/wait_ends_base --design design.json \
	  --periods 1.25 1.111 --offsets $(WAIT_OFFSETS) --runs +test=ahb +test=ahb_phases --jobs $(WAIT_JOBS)
	$(CHECK_PIN) python3 scripts/wait_ends.py "$(SIM_RTL)" $(CHECKS)/wait_ends_eco --design $(ECO_SRC)/design.json \
	  --periods 1.25 1.111 --offsets $(WAIT_OFFSETS) --jobs $(WAIT_JOBS) \
	  --runs "+test=ahb +cases=$(ECO_SRC)/tests/cases" "+test=ahb_phases +cases=$(ECO_SRC)/tests/cases"

# the testbench's runs in the four-state simulator (sign-off runs them in
# two states)
.PHONY: bench-sim
bench-sim:
	python3 scripts/run_bench.py "$(SIM_RTL)" $(BUILD)/bench-sim --design $(DESIGN_FILE)
