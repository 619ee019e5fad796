ifndef SCAN_CHAINS_CORE
include flow/settings.mk
endif

PYTHON ?= python3
YOSYS ?= yosys

SCAN_BUILD = build/scan
SCAN_NETLIST ?= $(BUILD)/11_final_netlist.v
SCAN_TIMEOUT = 120
# the chain lengths of the specification (units, section Configuration), for the release being checked
SCAN_LENGTHS ?= tests/scan/lengths_1.3.txt
SCAN_MARGIN = 100

# cell models from the typical Liberty files, with the clock gate and the macros by hand
SCAN_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SCAN_LIBS = $(foreach vt,$(VT_FLAVOURS),$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
SCAN_MODELS = $(SCAN_BUILD)/cells.v $(MACROS:%=sim/%.v)

SCAN_VERILATOR_FLAGS = --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Werror-MODDUP

.PHONY: scan-shift scan-shift-bad scan-lengths-bad scan-case scan-netlist

$(SCAN_BUILD)/cells.v: $(SCAN_LIBS)
	@mkdir -p $(@D)
	@[ $(words $(SCAN_LIBS)) -eq 15 ] || { echo "scan shift: $(words $(SCAN_LIBS)) of 15 typical Liberty files found in $(SCAN_LIB_DIR)"; exit 1; }
	@echo "cell models from $(words $(SCAN_LIBS)) Liberty files in $(SCAN_LIB_DIR)"
	@$(YOSYS) -q -l $(SCAN_BUILD)/cells.log -p '$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# The netlist is copied only when its content differs, so that a switch of SCAN_NETLIST to an older file
# still rebuilds the trace and the simulation.
$(SCAN_BUILD)/shift/netlist.v: scan-netlist
	@test -f $(SCAN_NETLIST) || { echo "scan shift: netlist $(SCAN_NETLIST) is missing"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(SCAN_NETLIST) $@ || cp $(SCAN_NETLIST) $@

$(SCAN_BUILD)/bad_%/netlist.v: $(SCAN_BUILD)/shift/netlist.v tests/cases/scan_break.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/scan_break.py $* $< $@

# the clock gates that the netlist uses, each from the project's model of the gate
$(SCAN_BUILD)/%/clock_gates.v: $(SCAN_BUILD)/%/netlist.v sim/ICGx2_ASAP7_75t_SL.v tests/scan/clock_gate_models.py
	@$(PYTHON) tests/scan/clock_gate_models.py sim/ICGx2_ASAP7_75t_SL.v $< $@

$(SCAN_BUILD)/%/chains.txt: $(SCAN_BUILD)/%/netlist.v tests/scan/trace_chains.py $(SCAN_MODELS) $(SCAN_BUILD)/%/clock_gates.v $(SCAN_LENGTHS)
	@status=0; $(PYTHON) tests/scan/trace_chains.py $< --models $(SCAN_MODELS) $(@D)/clock_gates.v --out $@ --expect $(SCAN_LENGTHS) \
	  --domain clk_core:$(SCAN_CHAINS_CORE) --domain clk_fab:$(SCAN_CHAINS_FAB) > $(@D)/trace.log 2>&1 || status=$$?; \
	  cat $(@D)/trace.log; exit $$status

$(SCAN_BUILD)/%/obj/scan_tb: $(SCAN_BUILD)/%/netlist.v tests/scan/scan_tb.sv $(SCAN_MODELS) $(SCAN_BUILD)/%/clock_gates.v
	@echo "building the shift simulation of $<"
	@$(VERILATE) $(SCAN_VERILATOR_FLAGS) --top-module scan_tb tests/scan/scan_tb.sv $< $(SCAN_MODELS) $(SCAN_BUILD)/$*/clock_gates.v \
	  -o scan_tb --Mdir $(@D) > $(SCAN_BUILD)/$*/build.log 2>&1 || { tail -20 $(SCAN_BUILD)/$*/build.log; exit 1; }

# trace, build and shift of the netlist in $(SCAN_BUILD)/$(SCAN_CASE)
scan-case: $(SCAN_BUILD)/$(SCAN_CASE)/chains.txt $(SCAN_BUILD)/$(SCAN_CASE)/obj/scan_tb
	@status=0; timeout $(SCAN_TIMEOUT) $(SCAN_BUILD)/$(SCAN_CASE)/obj/scan_tb +chains=$< +margin=$(SCAN_MARGIN) \
	  > $(SCAN_BUILD)/$(SCAN_CASE)/run.log 2>&1 || status=$$?; \
	  cat $(SCAN_BUILD)/$(SCAN_CASE)/run.log; \
	  verdict=$$(grep -E '^SCAN SHIFT (PASS|FAIL)$$' $(SCAN_BUILD)/$(SCAN_CASE)/run.log | tail -1); \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "SCAN SHIFT PASS" ]; then \
	    echo "scan shift: FAIL on $(SCAN_CASE), exit status $$status, verdict '$$verdict'"; exit 1; \
	  fi
	@echo "scan shift: PASS"

scan-shift: $(SCAN_BUILD)/shift/netlist.v
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-case SCAN_CASE=shift

# A swapped pair of SI nets must be refused by the trace, and a scan flop with its SE tied low, which the
# trace passes, by the simulation.
scan-shift-bad: $(SCAN_BUILD)/bad_swap/netlist.v $(SCAN_BUILD)/bad_enable/netlist.v
	@log=$(SCAN_BUILD)/bad_swap/check.log; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-case SCAN_CASE=bad_swap > $$log 2>&1; then \
	  cat $$log; echo "the scan shift check passed a netlist with two SI nets swapped"; exit 1; \
	fi; \
	grep -E '^scan trace: ' $$log | grep -vE ': (PASS|FAIL)$$' || { cat $$log; echo "the swap was refused for no traced reason"; exit 1; }
	@log=$(SCAN_BUILD)/bad_enable/check.log; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-case SCAN_CASE=bad_enable > $$log 2>&1; then \
	  cat $$log; echo "the scan shift check passed a netlist with a scan enable tied low"; exit 1; \
	fi; \
	grep -qx 'scan trace: PASS' $$log && grep -E '^chain .* FAIL$$' $$log || { cat $$log; echo "the tied scan enable was not refused by the shift"; exit 1; }
	@echo "the scan shift check refused both bad netlists, as it should"

# the specified lengths with chain 0 one flop longer must be refused by the trace
scan-lengths-bad: $(SCAN_BUILD)/shift/netlist.v $(SCAN_LENGTHS) $(SCAN_BUILD)/shift/clock_gates.v
	@awk '$$1 == "0" && NF == 2 { $$2 = $$2 + 1 } { print }' $(SCAN_LENGTHS) > $(SCAN_BUILD)/lengths_bad.txt
	@if $(PYTHON) tests/scan/trace_chains.py $< --models $(SCAN_MODELS) $(SCAN_BUILD)/shift/clock_gates.v --out $(SCAN_BUILD)/lengths_bad_chains.txt \
	    --expect $(SCAN_BUILD)/lengths_bad.txt --domain clk_core:$(SCAN_CHAINS_CORE) --domain clk_fab:$(SCAN_CHAINS_FAB) > $(SCAN_BUILD)/lengths_bad.log 2>&1; then \
	  cat $(SCAN_BUILD)/lengths_bad.log; echo "the trace passed a chain length other than the specified one"; exit 1; \
	fi
	@grep "MISS chain 0 " $(SCAN_BUILD)/lengths_bad.log
	@echo "the trace refused the altered chain length, as it should"
