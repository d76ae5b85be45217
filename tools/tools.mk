# SYNTHESIS
SYNTH ?= gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# PLACE AND ROUTE
PNR ?= laypnr
PNR_THREADS ?= 4
PNR_RUN = $(PNR) -threads $(PNR_THREADS) -exit

# SIMULATION AND EQUIVALENCE
SIM ?= poppy
EQUIV ?= eqcheck
