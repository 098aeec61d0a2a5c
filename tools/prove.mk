# the completion and reclaim units register by register, then the five
# next states of the sign-off's random compare points on the flat netlist
FLAT_NETLIST ?= build/synth/$(TOP).v
FLAT_WORK ?= build/prove/flat

.PHONY: prove-counters prove-flat
prove-counters: build/synth/$(TOP).v
	$(PIN) tools/prove_units.sh build/prove $(RTL)
	$(MAKE) --no-print-directory prove-flat

prove-flat: $(FLAT_NETLIST)
	$(PIN) tools/prove_flat.sh $(FLAT_WORK) $(FLAT_NETLIST) $(RTL)
