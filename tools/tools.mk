GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

THREADS ?= 8

SYNTH = $(GATESYN) tools/synth.tcl
SPARE_MAP = $(GATESYN) tools/spare_map.tcl
LAYOUT = $(LAYPNR) -threads $(THREADS) -no_init -no_splash -exit
SIMULATE = $(POPPY) sim
VERILATE = $(POPPY) verilate
EQUIVALENCE = $(EQCHECK) --config

TOOL_VERSIONS = $(shell $(GATESYN) --version; $(LAYPNR) --version; $(POPPY) --version; $(EQCHECK) --version)
EQUIVALENCE_RUN = bash tools/equivalence.sh
RESET_CHECK = POPPY=$(POPPY) bash tools/reset_check.sh
