# simulation: four-state, registers start unknown
SIMULATOR := poppy
SIM_GATE := $(CURDIR)/tools/sim.sh gate
SIM_RTL := $(CURDIR)/tools/sim.sh rtl
