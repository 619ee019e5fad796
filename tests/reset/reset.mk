RESET_BUILD = build/reset
BUILD ?= build/flow
RESET_NETLIST ?= $(BUILD)/11_final_netlist.v
RESET_BAD_PATCH = tests/cases/reset_fab_tx_valid.patch
RESET_BAD_OUTPUT = fab_tx_valid

.PHONY: reset-check reset-check-netlist reset-check-bad

# rtl from unknown state through both resets
reset-check:
	$(RESET_CHECK) tests/reset/rtl.f $(RESET_BUILD)/rtl

# The netlist is not a prerequisite, so that an old one is checked as it stands
# and never rebuilt by the layout rules.
reset-check-netlist:
	$(RESET_CHECK) $(RESET_NETLIST) $(RESET_BUILD)/netlist

# a control output without its reset must be refused and named
reset-check-bad:
	@rm -rf $(RESET_BUILD)/bad
	@mkdir -p $(RESET_BUILD)/bad
	@cp -r rtl $(RESET_BUILD)/bad/rtl
	@patch -s -d $(RESET_BUILD)/bad -p1 < $(RESET_BAD_PATCH)
	@sed 's|^rtl/|$(RESET_BUILD)/bad/rtl/|' tests/reset/rtl.f > $(RESET_BUILD)/bad/rtl.f
	@if $(RESET_CHECK) $(RESET_BUILD)/bad/rtl.f $(RESET_BUILD)/bad > $(RESET_BUILD)/bad/check.log 2>&1; then \
	  cat $(RESET_BUILD)/bad/check.log; echo "the check passed an RTL without the reset of $(RESET_BAD_OUTPUT)"; exit 1; \
	fi
	@grep -E '^$(RESET_BAD_OUTPUT) +unknown at core cycle [0-9]+.* FAIL$$' $(RESET_BUILD)/bad/check.log \
	  || { cat $(RESET_BUILD)/bad/check.log; echo "the check failed without naming $(RESET_BAD_OUTPUT)"; exit 1; }
	@grep -E '^RESET CHECK FAIL' $(RESET_BUILD)/bad/check.log
	@echo "the check refused the RTL without the reset of $(RESET_BAD_OUTPUT), as it should"
