POWER_BUILD = build/power
POWER_NETLIST ?= $(BUILD)/11_final_netlist.v
POWER_MODELS = $(SCAN_BUILD)/cells.v $(POWER_BUILD)/clock_gates.v $(MACROS:%=sim/%.v)
POWER_BENCH = rtl/rtu_pkg.sv $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  tests/power/power_top.sv
POWER_SCOPE = power_top/bench/dut
# steady part of each window that is dumped, 1,000 clk_core cycles
POWER_WINDOW_NS = 640
IDLE_POWER_LIMIT = 15

.PHONY: idle-power idle-power-bad

$(POWER_BUILD)/clock_gates.v: $(POWER_NETLIST) sim/ICGx2_ASAP7_75t_SL.v tests/scan/clock_gate_models.py
	@mkdir -p $(@D)
	@$(PYTHON) tests/scan/clock_gate_models.py sim/ICGx2_ASAP7_75t_SL.v $< $@

$(POWER_BUILD)/obj/power_top: $(POWER_NETLIST) $(POWER_BENCH) $(POWER_MODELS)
	@mkdir -p $(@D)
	@echo "building the testbench on $(POWER_NETLIST)"
	@$(VERILATE) --binary --timing --trace -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module power_top \
	  $(POWER_BENCH) $(POWER_NETLIST) $(POWER_MODELS) -o power_top --Mdir $(@D) > $(POWER_BUILD)/build.log 2>&1 \
	  || { tail -20 $(POWER_BUILD)/build.log; exit 1; }

# a first run gives the window that the testbench prints, a second dumps its steady part
$(POWER_BUILD)/%.window: $(POWER_BUILD)/obj/power_top
	timeout 600 $< +test=$* +period_ns=0.64 +window_start_ns=0 +window_end_ns=0 > $(POWER_BUILD)/$*_first.log 2>&1 || true
	$(PYTHON) tests/power/window.py $(POWER_BUILD)/$*_first.log $*_window $(POWER_WINDOW_NS) > $@

$(POWER_BUILD)/%.vcd: $(POWER_BUILD)/%.window
	timeout 900 $(POWER_BUILD)/obj/power_top +test=$* +period_ns=0.64 $$(cat $<) +vcd=$@ > $(POWER_BUILD)/$*_dump.log 2>&1
	grep -q "^POWER WINDOW" $(POWER_BUILD)/$*_dump.log

$(POWER_BUILD)/%_power.json: $(POWER_BUILD)/%.vcd $(BUILD)/11_final.odb flow/power_window.tcl
	POWER_VCD=$< POWER_REPORT=$@ POWER_SCOPE=$(POWER_SCOPE) $(LAYOUT) flow/power_window.tcl > $(POWER_BUILD)/$*_power.log 2>&1 \
	  || { tail -20 $(POWER_BUILD)/$*_power.log; exit 1; }

idle-power: $(POWER_BUILD)/idle_power.json $(POWER_BUILD)/workload_power.json
	$(PYTHON) flow/check_idle_power.py $^ $(IDLE_POWER_LIMIT)

# the sustained run's own activity in place of the idle one must be refused
idle-power-bad: $(POWER_BUILD)/workload_power.json
	@if $(PYTHON) flow/check_idle_power.py $< $< $(IDLE_POWER_LIMIT) > $(POWER_BUILD)/bad.log 2>&1; then \
	  cat $(POWER_BUILD)/bad.log; echo "the check passed sustained activity as idle"; exit 1; \
	fi
	@grep "MISS" $(POWER_BUILD)/bad.log
	@echo "the check refused sustained activity as idle, as it should"

.SECONDARY: $(POWER_BUILD)/idle.vcd $(POWER_BUILD)/workload.vcd $(POWER_BUILD)/idle.window $(POWER_BUILD)/workload.window
