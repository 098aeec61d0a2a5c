# Metal-only revision of the reserve-floor ECO: the ECO stage's cones wired
# from the spare cells of the level's routed database, with every cell kept
# where it is (Reserve floor ECO, Metal-only revisions). LEVEL names the base
# (rrb_eco_metal) or the 900 MHz grade (rrb_900_eco_metal).

ifeq ($(LEVEL),rrb_900)
METAL_LEVEL := rrb_900_eco_metal
METAL_DIR ?= build/rrb_900/metal
METAL_VIEWS := build/views/rrb_900_eco_metal
else
METAL_LEVEL := rrb_eco_metal
METAL_DIR ?= build/metal
METAL_VIEWS := build/views/eco_metal
endif
METAL_FINAL := $(METAL_DIR)/final
METAL_FIRST := $(METAL_DIR)/first
LEAF_WINDOW := 15
# an interpreter with the klayout module
PYTHON_EXE ?= python3

# functions the mapping may use: the spare list's, but for the strong cells,
# which the assignment puts in where the accept term needs them, and AO32,
# of which no cluster holds as many as a mapping with it asks for
MAP_FUNCTIONS := inv buf nand2 nor2 aoi22 oai22 ao22 ao21 xnor2
MAP_MASTERS = $(foreach function,$(MAP_FUNCTIONS),$(shell awk '$$1 == "cell" && $$2 == "$(function)" {print $$3}' flow/spares.txt))
MAP_LIBRARIES := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib.gz))

.PHONY: metal-map metal-layout metal-checks metal-loop metal-scan metal-picture

metal-map: $(METAL_FIRST)/plan.tcl

$(METAL_DIR)/cone.v: $(ECO_DIR)/cones.tcl $(ECO_BASE)/6_final.odb scripts/metal_cones.py
	@mkdir -p $(@D)
	python3 scripts/metal_cones.py --cones $(ECO_DIR)/cones.tcl --liberty $(MAP_LIBRARIES) \
	  --base-netlist $(ECO_BASE)/6_final.v --verilog $@.new --record $(METAL_DIR)/cone.json \
	  --sdc $(METAL_DIR)/cone.sdc
	mv $@.new $@

$(METAL_DIR)/mapped.v: $(METAL_DIR)/cone.v $(SPARE_MAPPING_SCRIPT) flow/spares.txt
	$(SYNTHESIZER) $(SPARE_MAPPING_SCRIPT) $@ metal_cone $< $(METAL_DIR)/cone.sdc $(MAP_MASTERS) \
	  > $(METAL_DIR)/mapping.log 2>&1 || { tail -20 $(METAL_DIR)/mapping.log; exit 1; }
	@test -s $@

# The stage runs twice: the first layout shows which nets come near the
# library's slew and load limits, and the second assignment gives those a
# spare buffer beside their driver.
SLEW_MARGIN := 288
METAL_STAGE = RRB_BASE_ODB=$(ECO_BASE)/6_final.odb RRB_SDC_FILE=$(ECO_FUNC_SDC) \
  RRB_THREADS=$(ECO_CORES) RRB_LEAF_WINDOW=$(LEAF_WINDOW) $(ECO_PIN) $(PLACE_ROUTE) -exit flow/eco_metal.tcl

$(METAL_FIRST)/plan.tcl: $(METAL_DIR)/mapped.v scripts/metal_assign.py flow/spares.txt
	@mkdir -p $(@D)
	python3 scripts/metal_assign.py --base $(ECO_BASE)/6_final.def --spares flow/spares.txt \
	  --cones $(METAL_DIR)/cone.json --mapped $< --tcl $@.new --record $(METAL_FIRST)/plan.json
	mv $@.new $@

$(METAL_FIRST)/rrb.def: $(METAL_FIRST)/plan.tcl flow/eco_metal.tcl flow/chain_procs.tcl flow/corner_libs.tcl $(ECO_FUNC_SDC) constraints/rrb_common.sdc
	RRB_METAL_PLAN=$< RRB_METAL_DIR=$(METAL_FIRST) RRB_METAL_ODB=$(METAL_FIRST)/rrb.odb \
	  RRB_METAL_NETLIST=$(METAL_FIRST)/rrb.v RRB_METAL_DEF=$@.new $(METAL_STAGE) > $(METAL_FIRST)/metal.log 2>&1 \
	  || { tail -20 $(METAL_FIRST)/metal.log; exit 1; }
	mv $@.new $@

$(METAL_FIRST)/limits.rpt: $(METAL_FIRST)/rrb.def flow/metal_report.tcl
	RRB_CORNER=slow RRB_MODE=func RRB_SDC_FILE=$(ECO_FUNC_SDC) RRB_ODB=$(METAL_FIRST)/rrb.odb \
	  RRB_SPEF=$(METAL_FIRST)/rrb.spef RRB_SLEW_MARGIN=$(SLEW_MARGIN) \
	  $(ECO_PIN) $(PLACE_ROUTE) -exit flow/metal_report.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

$(METAL_DIR)/plan.tcl: $(METAL_FIRST)/limits.rpt scripts/metal_assign.py flow/spares.txt
	python3 scripts/metal_assign.py --base $(ECO_BASE)/6_final.def --spares flow/spares.txt \
	  --cones $(METAL_DIR)/cone.json --mapped $(METAL_DIR)/mapped.v --tcl $@.new --record $(METAL_DIR)/plan.json \
	  --repeat-report $< --repeat-def $(METAL_FIRST)/rrb.def
	mv $@.new $@

# the stage on a copy of the level's routed database
$(METAL_FINAL)/rrb.def: $(METAL_DIR)/plan.tcl flow/eco_metal.tcl flow/chain_procs.tcl flow/corner_libs.tcl $(ECO_FUNC_SDC) constraints/rrb_common.sdc
	@mkdir -p $(@D)
	RRB_METAL_PLAN=$< RRB_METAL_DIR=$(METAL_DIR) RRB_METAL_ODB=$(METAL_FINAL)/rrb.odb \
	  RRB_METAL_NETLIST=$(METAL_FINAL)/rrb.v RRB_METAL_DEF=$@.new $(METAL_STAGE) > $(METAL_FINAL)/metal.log 2>&1 \
	  || { tail -20 $(METAL_FINAL)/metal.log; exit 1; }
	grep -E '^(plan|scan|nets routed|metal-only stage)' $(METAL_FINAL)/metal.log
	cp $(ECO_DIR)/synth/rrb.v $(METAL_FINAL)/rrb_synth.v
	mv $@.new $@

# each corner and mode timed in a session of its own, from the layout's
# own extraction; the fast func session also writes the arrivals
METAL_REPORTS := $(foreach corner,slow fast,$(foreach mode,func shift,$(METAL_FINAL)/timing_$(corner)_$(mode).rpt))
METAL_SDC_func := $(ECO_FUNC_SDC)
METAL_SDC_shift := constraints/rrb_shift.sdc
$(METAL_FINAL)/flops.txt: $(METAL_FINAL)/rrb.def
	python3 -c 'import json, sys; flops = json.load(open(sys.argv[1]))["flops"]; \
	  print("\n".join(sorted({name for flop in flops for name in [flop["instance"]] + flop["neighbours"]})))' \
	  $(METAL_DIR)/connections.json > $@

$(METAL_FINAL)/timing_%.rpt: $(METAL_FINAL)/rrb.def $(METAL_FINAL)/flops.txt flow/metal_report.tcl flow/corner_libs.tcl
	RRB_CORNER=$(word 1,$(subst _, ,$*)) RRB_MODE=$(word 2,$(subst _, ,$*)) \
	  RRB_SDC_FILE=$(METAL_SDC_$(word 2,$(subst _, ,$*))) RRB_ODB=$(METAL_FINAL)/rrb.odb \
	  RRB_SPEF=$(METAL_FINAL)/rrb.spef RRB_ARRIVAL_NAMES=$(METAL_FINAL)/flops.txt \
	  RRB_ARRIVALS=$(METAL_FINAL)/arrivals_$*.json \
	  $(ECO_PIN) $(PLACE_ROUTE) -exit flow/metal_report.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	grep '^metal report' $@.new
	mv $@.new $@

$(METAL_DIR)/record.json $(METAL_DIR)/arrivals.json &: $(METAL_REPORTS) scripts/metal_record.py
	python3 scripts/metal_record.py --level $(METAL_LEVEL) --plan $(METAL_DIR)/plan.json \
	  --connections $(METAL_DIR)/connections.json --slow $(METAL_FINAL)/arrivals_slow_func.json \
	  --fast $(METAL_FINAL)/arrivals_fast_func.json --record $(METAL_DIR)/record.json \
	  --arrivals $(METAL_DIR)/arrivals.json | tee $(METAL_DIR)/spares.txt

# the GDS by the stock flow's merge, from a results folder of its own
METAL_RESULTS := $(METAL_DIR)/flow/results/asap7/rrb/metal
$(METAL_FINAL)/rrb.gds: $(METAL_FINAL)/rrb.def
	@mkdir -p $(METAL_RESULTS) $(METAL_DIR)/flow/logs/asap7/rrb/metal
	cp $< $(METAL_RESULTS)/6_final.def
	$(ECO_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(ECO_FLOW_CONFIG) \
	  WORK_HOME=$(abspath $(METAL_DIR))/flow FLOW_VARIANT=metal NUM_CORES=$(ECO_CORES) do-gds
	cp $(METAL_RESULTS)/6_final.gds $@

# the stage's own checks: changes against the base, leaf windows and
# chains, equivalence with the patched RTL, a shift through every chain,
# and the loop's slack
metal-layout: $(METAL_FINAL)/rrb.gds metal-checks

metal-checks: metal-check-layout metal-equiv metal-scan metal-loop

.PHONY: metal-equiv
metal-equiv: $(METAL_FINAL)/rrb.def $(METAL_DIR)/record.json
	python3 -c 'import json, sys; print("\n".join("%s %s" % (flop["instance"], flop["register"]) \
	  for flop in json.load(open(sys.argv[1]))["flops"]))' $(METAL_DIR)/record.json > $(METAL_DIR)/registers.txt
	RRB_RENAME=$(abspath $(METAL_DIR))/registers.txt SYNTH_THREADS=$(ECO_CORES) $(ECO_PIN) $(EQUIV_CHECK) $(METAL_FINAL)/rrb.v $(ECO_DIR)/synth/stages $(METAL_DIR)/equiv \
	  $$(ls $(ECO_SRC)/rtl/*.sv | sort)

metal-scan: $(METAL_FINAL)/rrb.def $(METAL_DIR)/record.json
	$(ECO_PIN) python3 scripts/scan_shift.py --netlist $(METAL_FINAL)/rrb.v --work $(METAL_DIR)/checks/scan \
	  --simulator "$(SIM_GATE)" --used $(METAL_DIR)/record.json

metal-loop: $(METAL_FINAL)/rrb.def flow/report_loop.tcl flow/loop_registers.tcl flow/corner_libs.tcl
	RRB_ODB=$(METAL_FINAL)/rrb.odb RRB_SDC_FILE=$(ECO_FUNC_SDC) RRB_SPEF=$(METAL_FINAL)/rrb.spef \
	  $(ECO_PIN) $(PLACE_ROUTE) -exit flow/report_loop.tcl > $(METAL_FINAL)/loop.rpt
	grep "loop worst slack" $(METAL_FINAL)/loop.rpt

include eco/metal_checks.mk

# the metal-only layout's routed picture, the used spares marked
metal-picture: runs/$(METAL_LEVEL)_routed.png

runs/$(METAL_LEVEL)_routed.png: $(METAL_FINAL)/rrb.def $(METAL_DIR)/record.json flow/picture_routed.tcl
	python3 -c 'import json, sys; print("\n".join(spare["instance"] for spare in json.load(open(sys.argv[1]))["spares"]))' \
	  $(METAL_DIR)/record.json > $(METAL_DIR)/used.txt
	QT_QPA_PLATFORM=offscreen RRB_DEF=$< RRB_HIGHLIGHT=$(METAL_DIR)/used.txt RRB_PNG=$@ \
	  $(ECO_PIN) openroad -exit flow/picture_routed.tcl

# the masks that the change costs: the GDS layers that differ from the
# level's own layout, which fails on any layer but metal and via
.PHONY: metal-masks
metal-masks: $(METAL_FINAL)/rrb.gds
	$(ECO_PIN) $(PYTHON_EXE) scripts/gds_layers.py $(BUILD)/final/rrb.gds $< --metal-only \
	  --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --threads $(ECO_CORES) > $(METAL_DIR)/masks.txt \
	  || { tail -2 $(METAL_DIR)/masks.txt; exit 1; }
	tail -1 $(METAL_DIR)/masks.txt

# nets that differ from the base: the stage's own (new or with other pins)
# and those whose wires alone the router moved
.PHONY: metal-route-changes
metal-route-changes: $(METAL_FINAL)/rrb.def
	python3 scripts/route_changes.py $(ECO_BASE)/6_final.def $< --list > $(METAL_DIR)/route_changes.txt
	head -2 $(METAL_DIR)/route_changes.txt

# one path at one corner on the base and on the metal-only layout, each with
# its own extraction: PATH_TO names the end pins, PATH_CORNER the corner
PATH_CORNER ?= fast
.PHONY: metal-path
metal-path: $(METAL_FINAL)/rrb.def
	for layout in base:$(ECO_DIR)/final/base.spef:$(ECO_BASE)/6_final.odb metal:$(METAL_FINAL)/rrb.spef:$(METAL_FINAL)/rrb.odb; do \
	  name=$${layout%%:*}; rest=$${layout#*:}; \
	  RRB_CORNER=$(PATH_CORNER) RRB_SPEF=$${rest%%:*} RRB_ODB=$${rest#*:} RRB_SDC_FILE=$(ECO_FUNC_SDC) RRB_TO='$(PATH_TO)' \
	    $(ECO_PIN) $(PLACE_ROUTE) -exit flow/report_path.tcl > $(METAL_DIR)/path_$$name.rpt 2>&1 || exit 1; \
	  grep -E "slack|data arrival" $(METAL_DIR)/path_$$name.rpt; \
	done

# the floorplan targets on the metal-only layout, the used spares as live cells
.PHONY: metal-check-floorplan
metal-check-floorplan: $(METAL_FINAL)/rrb.def $(METAL_DIR)/record.json
	$(call check_legal,$(METAL_FINAL)/$(TOP).def) --used $(METAL_DIR)/record.json
