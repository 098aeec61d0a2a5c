# synthesis
SYNTHESIZER := gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
export SYNTH_THREADS := 6

# place and route: the stock flow runs on this binary
PLACE_ROUTE := /usr/local/bin/laypnr
export OPENROAD_EXE := $(PLACE_ROUTE)

# equivalence of a netlist with the RTL
EQUIV_CHECK := tools/equiv.sh

# mapping of a cone onto the spare cells' functions
SPARE_MAPPING_SCRIPT := tools/map_spares.tcl
