# simulation: four-state, registers start unknown
SIMULATOR := poppy
SIM_GATE := $(CURDIR)/tools/sim.sh gate
SIM_RTL := $(CURDIR)/tools/sim.sh rtl
# RTL from drawn start values in two states
SIM_START := $(CURDIR)/tools/sim.sh start
