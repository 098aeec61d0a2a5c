# the completion and reclaim units register by register, then the five
# next states of the sign-off's random compare points on the flat netlists
# of the base and of the 900 MHz grade
FLAT_NETLIST ?= build/synth/$(TOP).v
FLAT_WORK ?= build/prove/flat

.PHONY: prove-counters prove-flat
prove-counters: build/synth/$(TOP).v
	$(PIN) tools/prove_units.sh build/prove $(RTL)
	$(MAKE) --no-print-directory prove-flat
	$(MAKE) --no-print-directory prove-flat LEVEL=rrb_900 FLAT_NETLIST=build/rrb_900/synth/$(TOP).v \
	  FLAT_WORK=build/rrb_900/prove/flat

prove-flat: $(FLAT_NETLIST)
	$(PIN) tools/prove_flat.sh $(FLAT_WORK) $(FLAT_NETLIST) $(RTL)
