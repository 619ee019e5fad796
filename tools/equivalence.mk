NOGATE_DIR = $(SYNTH_DIR)_nogate
NOGATE_NETLIST = $(NOGATE_DIR)/$(DESIGN).v
EQUIVALENCE_WORK ?= build/equivalence
EQUIVALENCE_BAD = $(EQUIVALENCE_WORK)_bad
export EQUIVALENCE_WORK

.PHONY: equivalence-bad

# the same synthesis without the fine clock gates, for the first equivalence job
$(NOGATE_NETLIST): $(RTL_FILES) tools/synth.tcl $(SYNTH_SDC) $(STAGE_SETTINGS)
	$(call stage,$@,$(RTL_FILES) tools/synth.tcl $(SYNTH_SDC),CLOCK_GATING=off SYNTH_DIR=$(NOGATE_DIR) $(SYNTH))

equivalence: $(NOGATE_NETLIST)

# one gate changed in the ungated netlist must end both jobs that read it as a difference, not as no answer
equivalence-bad: $(NOGATE_NETLIST) $(NETLIST) tests/cases/flip_gate.py
	@rm -rf $(EQUIVALENCE_BAD)_input
	@mkdir -p $(EQUIVALENCE_BAD)_input
	@cp -r $(NOGATE_DIR)/hints $(EQUIVALENCE_BAD)_input/hints
	$(PYTHON) tests/cases/flip_gate.py fab_tx_valid $(NOGATE_NETLIST) $(EQUIVALENCE_BAD)_input/$(DESIGN).v
	@if EQUIVALENCE_WORK=$(EQUIVALENCE_BAD) SYNTH_NOGATE_DIR=$(EQUIVALENCE_BAD)_input EQUIVALENCE_JOBS="rtl gating" \
	  $(EQUIVALENCE_RUN) > $(EQUIVALENCE_BAD).log 2>&1; then \
	  tail -n 5 $(EQUIVALENCE_BAD).log; echo "the equivalence check passed a changed netlist"; exit 1; \
	fi
	@tail -n 3 $(EQUIVALENCE_BAD).log
	@grep -qE "^rtl +NOT-EQUIVALENT +exit 1 " $(EQUIVALENCE_BAD)/summary.txt
	@grep -qE "^gating +NOT-EQUIVALENT +exit 1 " $(EQUIVALENCE_BAD)/summary.txt
	@echo "the equivalence check refused the changed netlist, as it should"
