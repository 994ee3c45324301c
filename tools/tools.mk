# synthesis
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH = gatesyn tools/synth.tcl
SYNTH_INPUTS := tools/synth.tcl tools/tools.mk

# place and route
PNR_VERSION := $(shell laypnr -version 2>/dev/null)
PNR = laypnr -threads $(THREADS) -no_splash -exit
PNR_INPUTS := tools/tools.mk
export PNR_HOOKS := tools/hooks
pnr_hooks = $(wildcard $(foreach name,$(1),$(PNR_HOOKS)/$(name).tcl))

# equivalence
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIV = tools/equiv.sh
EQUIV_INPUTS := tools/equiv.sh tools/tools.mk

# simulation
SIM_VERSION := $(shell poppy --version 2>/dev/null)
SIM = tools/sim.sh
SCAN_SHIFT = tools/scan_shift.sh
