ECO_CASE = $(BUILD)/eco_case
ECO_BAD = $(BUILD)/eco_bad
ECO_INPUTS = flow/10_eco.tcl flow/eco_report.tcl flow/eco_plan.py flow/open_corners.tcl $(wildcard constraints/*.sdc)

# reports, plan and repair of the routed design in the folder $(1)
eco_stage = BUILD=$(1) $(LAYOUT) flow/eco_report.tcl && $(PYTHON) flow/eco_plan.py plan $(1) \
  && BUILD=$(1) $(LAYOUT) flow/10_eco.tcl && $(PYTHON) flow/eco_plan.py summary $(1)

.PHONY: eco eco-case eco-plan-bad
eco: $(BUILD)/10_eco.odb

$(BUILD)/10_eco.odb: $(BUILD)/10_route.odb $(ECO_INPUTS) $(STAGE_SETTINGS)
	$(call stage,$@,$<.sha256 $(ECO_INPUTS),$(call eco_stage,$(BUILD)))

# a copy of the routed design with a hold miss planted in it
$(ECO_CASE)/10_route.odb: $(BUILD)/10_route.odb tests/cases/eco_hold_miss.tcl flow/open_corners.tcl $(STAGE_SETTINGS)
	$(call stage,$@,$<.sha256 tests/cases/eco_hold_miss.tcl flow/open_corners.tcl,cp $< $@ && BUILD=$(ECO_CASE) $(LAYOUT) tests/cases/eco_hold_miss.tcl)

$(ECO_CASE)/10_eco.odb: $(ECO_CASE)/10_route.odb $(ECO_INPUTS) $(STAGE_SETTINGS)
	$(call stage,$@,$<.sha256 $(ECO_INPUTS),$(call eco_stage,$(ECO_CASE)))

# the planted miss must be seen before the ECO and gone after it
eco-case: $(ECO_CASE)/10_eco.odb
	@grep "^planted:" $(ECO_CASE)/10_route.log
	@status=0; $(PYTHON) flow/eco_plan.py check $(ECO_CASE) before > $(ECO_CASE)/check_before.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^MISS hold" $(ECO_CASE)/check_before.log; then \
	  cat $(ECO_CASE)/check_before.log; echo "the planted hold miss was not seen before the ECO"; exit 1; \
	fi
	@grep "^MISS" $(ECO_CASE)/check_before.log
	@$(PYTHON) flow/eco_plan.py check $(ECO_CASE) after > $(ECO_CASE)/check_after.log 2>&1 || { \
	  cat $(ECO_CASE)/check_after.log; echo "the planted hold miss is still there after the ECO"; exit 1; }
	@cat $(ECO_CASE)/check_after.log
	@echo "the ECO mended the planted hold miss"

# a report line that the planner cannot parse must stop it
eco-plan-bad: $(BUILD)/10_eco.odb tests/cases/eco_bad_line.txt
	@rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	@cp $(BUILD)/10_eco_before_*.rpt $(ECO_BAD)/
	@sed -i '7r tests/cases/eco_bad_line.txt' $(ECO_BAD)/10_eco_before_hold_func_fast.rpt
	@if $(PYTHON) flow/eco_plan.py plan $(ECO_BAD) > $(ECO_BAD)/plan.log 2>&1; then \
	  cat $(ECO_BAD)/plan.log; echo "the planner took a report line that it cannot parse"; exit 1; \
	fi
	@grep "cannot parse" $(ECO_BAD)/plan.log
	@echo "the planner refused the bad report line, as it should"
