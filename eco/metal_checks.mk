# Checks of a metal-only revision: what changed against the routed base,
# the clock leaf of each spare flop and the scan chains. METAL_DIR and
# METAL_LEVEL come from the including makefile.

.PHONY: metal-check-layout metal-test-checks

METAL_CHECKS := $(METAL_DIR)/checks
METAL_CHECK := python3 scripts/check_metal.py --base $(ECO_BASE)/6_final.def \
  --metal $(METAL_DIR)/final/rrb.def --spares flow/spares.txt --record $(METAL_DIR)/record.json \
  --arrivals $(METAL_DIR)/arrivals.json --level $(METAL_LEVEL) --frozen signoff/$(METAL_LEVEL).toml

metal-check-layout: $(METAL_DIR)/final/rrb.def $(METAL_DIR)/record.json $(METAL_DIR)/arrivals.json
	@mkdir -p $(METAL_CHECKS)
	$(CHECK_PIN) $(METAL_CHECK) > $(METAL_CHECKS)/metal.log 2>&1 || { cat $(METAL_CHECKS)/metal.log; exit 1; }
	cat $(METAL_CHECKS)/metal.log

# each bad case is an edit of the real outputs made in memory
metal-test-checks: $(METAL_DIR)/final/rrb.def $(METAL_DIR)/record.json $(METAL_DIR)/arrivals.json
	@mkdir -p $(METAL_CHECKS)
	for case in tests/cases/metal_bad/*.txt; do \
	  name=$$(basename $$case .txt); \
	  scripts/expect_fault.sh $$case $(METAL_CHECKS)/bad_$$name.log \
	    $(CHECK_PIN) $(METAL_CHECK) --bad $$case || exit 1; \
	done
