# SYNTHESIS
SYNTH ?= gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# PLACE AND ROUTE
PNR ?= laypnr
PNR_THREADS ?= 8
PNR_RUN = $(PNR) -threads $(PNR_THREADS) -exit
PNR_HOOKS := tools/hooks
PNR_HOLD_HOOK := tools/hooks_hold.tcl

# SIMULATION AND EQUIVALENCE
SIM ?= poppy
EQUIV ?= eqcheck
