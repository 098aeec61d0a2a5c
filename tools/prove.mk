# the completion and reclaim units register by register, then the six
# next states that sign-off's rtl check leaves to random cycles, on the flat
# netlists of the base, the 900 MHz grade and the grade's ECO revision (its
# patched RTL)
FLAT_NETLIST ?= build/synth/$(TOP).v
FLAT_WORK ?= build/prove/flat

.PHONY: prove-counters prove-flat
prove-counters: build/synth/$(TOP).v
	$(PIN) tools/prove_units.sh build/prove $(RTL)
	$(MAKE) --no-print-directory prove-flat
	$(MAKE) --no-print-directory prove-flat LEVEL=rrb_900 FLAT_NETLIST=build/rrb_900/synth/$(TOP).v \
	  FLAT_WORK=build/rrb_900/prove/flat
	$(MAKE) --no-print-directory LEVEL=rrb_900 eco-synth
	$(MAKE) --no-print-directory prove-flat LEVEL=rrb_900 FLAT_NETLIST=build/rrb_900/eco/synth/$(TOP).v \
	  FLAT_WORK=build/rrb_900/eco/prove/flat FLAT_RTL="$$(ls build/rrb_900/eco/src/rtl/*.sv | sort | tr '\n' ' ')"

FLAT_RTL ?= $(RTL)
prove-flat: $(FLAT_NETLIST)
	$(PIN) tools/prove_flat.sh $(FLAT_WORK) $(FLAT_NETLIST) $(FLAT_RTL)
