# Metal-only revision of the reserve-floor ECO: the ECO stage's cones wired
# from the spare cells of the level's routed database, with every cell kept
# where it is (doc/eco.rst, Metal-only revisions). LEVEL names the base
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
LEAF_WINDOW := 15

# functions the mapping may use: the spare list's, but for the strong cells,
# which the assignment puts in where the accept term needs them, and AO32,
# of which no cluster holds as many as a mapping with it asks for
MAP_FUNCTIONS := inv buf nand2 nor2 aoi22 oai22 ao22 ao21 xnor2
MAP_MASTERS = $(foreach function,$(MAP_FUNCTIONS),$(shell awk '$$1 == "cell" && $$2 == "$(function)" {print $$3}' flow/spares.txt))
MAP_LIBRARIES := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib.gz))

.PHONY: metal-map metal-layout metal-checks metal-loop metal-scan metal-picture

metal-map: $(METAL_DIR)/plan.tcl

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

$(METAL_DIR)/plan.tcl: $(METAL_DIR)/mapped.v scripts/metal_assign.py flow/spares.txt
	python3 scripts/metal_assign.py --base $(ECO_BASE)/6_final.def --spares flow/spares.txt \
	  --cones $(METAL_DIR)/cone.json --mapped $< --tcl $@.new --record $(METAL_DIR)/plan.json
	mv $@.new $@

# the stage on a copy of the level's routed database
$(METAL_FINAL)/rrb.def: $(METAL_DIR)/plan.tcl flow/eco_metal.tcl flow/corner_libs.tcl $(ECO_FUNC_SDC) constraints/rrb_common.sdc
	@mkdir -p $(@D)
	RRB_BASE_ODB=$(ECO_BASE)/6_final.odb RRB_METAL_PLAN=$< RRB_SDC_FILE=$(ECO_FUNC_SDC) \
	  RRB_THREADS=$(ECO_CORES) RRB_LEAF_WINDOW=$(LEAF_WINDOW) RRB_METAL_DIR=$(METAL_DIR) \
	  RRB_METAL_ODB=$(METAL_FINAL)/rrb.odb RRB_METAL_NETLIST=$(METAL_FINAL)/rrb.v RRB_METAL_DEF=$@.new \
	  $(ECO_PIN) $(PLACE_ROUTE) -exit flow/eco_metal.tcl > $(METAL_FINAL)/metal.log 2>&1 \
	  || { tail -20 $(METAL_FINAL)/metal.log; exit 1; }
	grep -E '^(plan|scan|nets routed|metal-only stage)' $(METAL_FINAL)/metal.log
	cp $(ECO_DIR)/synth/rrb.v $(METAL_FINAL)/rrb_synth.v
	mv $@.new $@
