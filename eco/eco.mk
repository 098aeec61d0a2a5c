# Functional ECO: the reserve floor. The frozen RTL, bench, model and tests
# are copied to $(ECO_DIR)/src and the patches of eco/ applied there. The
# stage runs on the routed database of the level that LEVEL names: the base
# (rrb_eco) or the 900 MHz grade (rrb_900_eco).

include tools/tools.mk
include tools/sim.mk

ifeq ($(LEVEL),rrb_900)
ECO_LEVEL := rrb_900_eco
ECO_DIR ?= build/rrb_900/eco
ECO_DESIGN := design_900.json
ECO_SDC := constraints/rrb_900_eco_synth.sdc
ECO_FUNC_SDC := constraints/rrb_900_func.sdc
ECO_FLOW_CONFIG := flow/rrb_900/config.mk
ECO_VIEWS := build/views/rrb_900_eco
else
ECO_LEVEL := rrb_eco
ECO_DIR ?= build/eco
ECO_DESIGN := design.json
ECO_SDC := constraints/rrb_eco_synth.sdc
ECO_FUNC_SDC := constraints/rrb_func.sdc
ECO_FLOW_CONFIG := flow/config.mk
ECO_VIEWS := build/views/eco
endif
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_FROZEN := $(ECO_DESIGN) $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv tb/plain/*.py model/*.py tests/*.py)
ECO_CORES ?= 8
ECO_CPUS ?= 0-7
ECO_PIN := taskset -c $(ECO_CPUS)

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TMPDIR := /tmp

.PHONY: eco-src eco-bench eco-bench-ci eco-synth eco-layout eco-checks eco-compare eco-equiv eco-scan eco-loop

eco-src: $(ECO_SRC)/design.json

# The copy is made afresh each time, so that nothing of an older copy stays.
# The cases and the second model are generated in the copy by its own scripts.
$(ECO_SRC)/design.json: $(ECO_PATCHES) eco/eco_design.py $(ECO_FROZEN)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 $(ECO_SRC)/tb/plain/make_plain.py
	python3 $(ECO_SRC)/model/gen_cases.py
	python3 $(ECO_SRC)/model/gen_wait_phases.py
	python3 eco/eco_design.py $(ECO_DESIGN) $(ECO_SRC) > $@.new
	mv $@.new $@

eco-bench: $(ECO_SRC)/design.json
	signoff run signoff/$(ECO_LEVEL).toml -D eco=$(ECO_DIR) --only lock,design,bench,coverage,mutants \
	  --out $(ECO_DIR)/signoff-ci -j $(ECO_CORES)

# CI runs the revision's bench alone
eco-bench-ci: $(ECO_SRC)/design.json
	signoff run signoff/$(ECO_LEVEL).toml -D eco=$(ECO_DIR) --only lock,design,bench \
	  --out $(ECO_DIR)/signoff-ci -j $(ECO_CORES)

# synthesis of the patched copy with the level's script and settings
eco-synth: $(ECO_DIR)/synth/rrb.v

# The copy is remade when a bench or model patch changes; synthesis reruns
# only for the RTL.
$(ECO_DIR)/synth/rrb.v: eco/rtl.patch $(wildcard rtl/*.sv) $(SYNTHESIS_SCRIPT) $(ECO_SDC) \
  $(ECO_FUNC_SDC) constraints/rrb_common.sdc | $(ECO_SRC)/design.json
	@mkdir -p $(@D)
	SYNTH_THREADS=$(ECO_CORES) $(ECO_PIN) $(SYNTHESIZER) $(SYNTHESIS_SCRIPT) $(ECO_DIR)/synth $(ECO_SDC) rrb \
	  $$(ls $(ECO_SRC)/rtl/*.sv | sort) > $(ECO_DIR)/synth/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }
	@test -s $@

# the level's routed database, copied so that a rebuild of the level does
# not change it under the stage
BASE_RESULTS := $(RESULTS)
ECO_BASE := $(ECO_DIR)/base
$(ECO_BASE)/6_final.odb: $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.v $(BASE_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $(BASE_RESULTS)/6_final.v $(BASE_RESULTS)/6_final.def $(@D)/
	cp $(BASE_RESULTS)/6_final.odb $@

# The cone script. Registers whose next state the patch changes are named;
# the THRESH read data changes only in a read of THRESH, which random values
# seldom reach. The allocator's admission flag keeps its register, and its
# loads in the decision take the continuing-packet rule in its place.
ECO_TARGETS := $(foreach bit,8 9 10 11 12 13 14 15,'u_ctrl.hrdata_q[$(bit)]') \
  $(foreach bit,13 14 15 16 17 18 19 20,'u_ctrl.u_link.req_data[$(bit)]')
ECO_LIBRARIES := $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
  $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

$(ECO_DIR)/cones.tcl: $(ECO_DIR)/synth/rrb.v $(ECO_BASE)/6_final.odb scripts/eco_cones.py
	$(ECO_PIN) python3 scripts/eco_cones.py --base $(ECO_BASE)/6_final.v --eco $(ECO_DIR)/synth/rrb.v \
	  --liberty $(ECO_LIBRARIES) --targets $(ECO_TARGETS) --move-loads u_loop.u_alloc.admit_ok_q \
	  --tcl $@.new --record $(ECO_DIR)/cones.json
	mv $@.new $@

# the stage on the routed base: odb, DEF and a netlist without fill
ECO_FINAL := $(ECO_DIR)/final
DONT_USE := $(shell sed -n 's/^override export DONT_USE_CELLS = //p' flow/config.mk)
$(ECO_FINAL)/rrb.def: $(ECO_DIR)/cones.tcl flow/eco_floor.tcl flow/chain_procs.tcl flow/corner_libs.tcl flow/fillers.tcl flow/scan_swap.tcl $(ECO_FUNC_SDC) constraints/rrb_common.sdc
	@mkdir -p $(@D)
	RRB_BASE_ODB=$(ECO_BASE)/6_final.odb RRB_ECO_CONES=$(ECO_DIR)/cones.tcl RRB_ROOT=$(CURDIR) \
	  RRB_SDC_FILE=$(ECO_FUNC_SDC) RRB_DONT_USE="$(DONT_USE)" RRB_THREADS=$(ECO_CORES) \
	  RRB_ECO_DIR=$(ECO_FINAL) RRB_ECO_ODB=$(ECO_FINAL)/rrb.odb RRB_ECO_NETLIST=$(ECO_FINAL)/rrb.v \
	  RRB_ECO_DEF=$@.new $(ECO_PIN) $(PLACE_ROUTE) -exit flow/eco_floor.tcl > $(ECO_FINAL)/eco.log 2>&1 \
	  || { tail -20 $(ECO_FINAL)/eco.log; exit 1; }
	grep -E '^(base|cone script|scan|nets routed|spares|after the ECO)' $(ECO_FINAL)/eco.log
	cp $(ECO_DIR)/synth/rrb.v $(ECO_FINAL)/rrb_synth.v
	mv $@.new $@

# The stage rejects a cone script that takes a spare cell out. The case
# runs the whole stage in a folder of its own.
SPARE_CASE := tests/cases/eco_stage_bad/spare_lost.txt
SPARE_CASE_DIR := $(ECO_DIR)/checks/spare_lost
.PHONY: eco-test-spares
eco-test-spares: $(ECO_DIR)/cones.tcl $(ECO_BASE)/6_final.odb
	@mkdir -p $(SPARE_CASE_DIR)
	RRB_GOOD_CONES=$(ECO_DIR)/cones.tcl RRB_BASE_ODB=$(ECO_BASE)/6_final.odb \
	  RRB_ECO_CONES=$$(sed -n 's/^file=//p' $(SPARE_CASE)) RRB_ROOT=$(CURDIR) \
	  RRB_SDC_FILE=$(ECO_FUNC_SDC) RRB_DONT_USE="$(DONT_USE)" RRB_THREADS=$(ECO_CORES) \
	  RRB_ECO_DIR=$(SPARE_CASE_DIR) RRB_ECO_ODB=$(SPARE_CASE_DIR)/rrb.odb RRB_ECO_NETLIST=$(SPARE_CASE_DIR)/rrb.v \
	  RRB_ECO_DEF=$(SPARE_CASE_DIR)/rrb.def \
	  scripts/expect_fault.sh $(SPARE_CASE) $(SPARE_CASE_DIR).log $(ECO_PIN) $(PLACE_ROUTE) -exit flow/eco_floor.tcl

# the GDS by the stock flow's merge, from a results folder of its own
ECO_RESULTS := $(ECO_DIR)/flow/results/asap7/rrb/eco
$(ECO_FINAL)/rrb.gds: $(ECO_FINAL)/rrb.def
	@mkdir -p $(ECO_RESULTS) $(ECO_DIR)/flow/logs/asap7/rrb/eco
	cp $< $(ECO_RESULTS)/6_final.def
	$(ECO_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(ECO_FLOW_CONFIG) \
	  WORK_HOME=$(abspath $(ECO_DIR))/flow FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES) do-gds
	cp $(ECO_RESULTS)/6_final.gds $@

# the stage's own checks: layout against the base, equivalence with the
# patched RTL, a shift through every chain, and the loop's slack
eco-layout: $(ECO_FINAL)/rrb.gds eco-checks

eco-checks: eco-compare eco-equiv eco-scan eco-loop

eco-compare: $(ECO_FINAL)/rrb.def
	python3 scripts/eco_compare.py --base $(ECO_BASE)/6_final.def --eco $< \
	  --frozen signoff/$(ECO_LEVEL).toml --cones $(ECO_DIR)/cones.json

eco-equiv: $(ECO_FINAL)/rrb.def
	SYNTH_THREADS=$(ECO_CORES) $(ECO_PIN) $(EQUIV_CHECK) $(ECO_FINAL)/rrb.v $(ECO_DIR)/synth/stages $(ECO_DIR)/equiv \
	  $$(ls $(ECO_SRC)/rtl/*.sv | sort)

eco-scan: $(ECO_FINAL)/rrb.def
	$(ECO_PIN) python3 scripts/scan_shift.py --netlist $(ECO_FINAL)/rrb.v --work $(ECO_DIR)/checks/scan \
	  --simulator "$(SIM_GATE)"

eco-loop: $(ECO_FINAL)/rrb.def flow/report_loop.tcl flow/loop_registers.tcl flow/corner_libs.tcl
	RRB_ODB=$(ECO_FINAL)/rrb.odb RRB_SDC_FILE=$(ECO_FUNC_SDC) RRB_SPEF=$(ECO_FINAL)/rrb.spef \
	  $(ECO_PIN) $(PLACE_ROUTE) -exit flow/report_loop.tcl > $(ECO_FINAL)/loop.rpt
	grep "loop worst slack" $(ECO_FINAL)/loop.rpt

# the ECO revision's routed picture, the added instances marked
.PHONY: eco-picture
eco-picture: runs/$(ECO_LEVEL)_routed.png

runs/$(ECO_LEVEL)_routed.png: $(ECO_FINAL)/rrb.def flow/picture_routed.tcl scripts/eco_compare.py
	python3 scripts/eco_compare.py --base $(ECO_BASE)/6_final.def --eco $< --added $(ECO_DIR)/added.txt
	QT_QPA_PLATFORM=offscreen RRB_DEF=$< RRB_HIGHLIGHT=$(ECO_DIR)/added.txt RRB_PNG=$@ \
	  $(ECO_PIN) openroad -exit flow/picture_routed.tcl

# the patched frozen RTL must synthesize to the revision's netlist
.PHONY: eco-frozen-netlist
eco-frozen-netlist: $(ECO_DIR)/synth/rrb.v
	rm -rf $(ECO_DIR)/frozen
	mkdir -p $(ECO_DIR)/frozen
	git archive $(FROZEN_RTL) rtl | tar -x -C $(ECO_DIR)/frozen
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_DIR)/frozen < eco/rtl.patch
	SYNTH_THREADS=$(ECO_CORES) $(ECO_PIN) $(SYNTHESIZER) $(SYNTHESIS_SCRIPT) $(ECO_DIR)/frozen/synth $(ECO_SDC) rrb \
	  $$(ls $(ECO_DIR)/frozen/rtl/*.sv | sort) > $(ECO_DIR)/frozen/synth.log 2>&1 || { tail -20 $(ECO_DIR)/frozen/synth.log; exit 1; }
	cmp $(ECO_DIR)/frozen/synth/rrb.v $(ECO_DIR)/synth/rrb.v
	@echo "eco-frozen-netlist: the patched RTL of $(FROZEN_RTL) gives $(ECO_DIR)/synth/rrb.v"
