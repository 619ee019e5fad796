SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/settings.mk
ifdef SETTINGS
include $(SETTINGS)
endif

OPENROAD ?= openroad
PYTHON ?= python3

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || echo rtl/rtu_pkg.sv $(filter-out rtl/rtu_pkg.sv,$(wildcard rtl/*.sv)))
export RTL_FILES
export THREADS

NETLIST = $(SYNTH_DIR)/$(DESIGN).v
STAGE_SETTINGS = flow/settings.mk $(SETTINGS)

# A stage runs again only when the content of its inputs or settings changes. The sha256 of both is kept beside
# its database, and an unchanged stage only has its date renewed.
define stage
	@mkdir -p $(dir $(1))
	@sum=$$( { sha256sum $(2) $(STAGE_SETTINGS); echo '$(filter-out THREADS=%,$(MAKEOVERRIDES))'; } | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$sum" = "$$(cat $(1).sha256 2>/dev/null)" ]; then \
	  echo "$(1) is up to date"; touch $(1); \
	else \
	  rm -f $(1).sha256; \
	  echo "$(1): $(3)"; \
	  ( $(3) ) > $(basename $(1)).log 2>&1 || { tail -30 $(basename $(1)).log; exit 1; }; \
	  tail -5 $(basename $(1)).log; \
	  echo $$sum > $(1).sha256; \
	fi
endef

.PHONY: netlist equivalence ci layout-script synth floorplan pdn scan gplace stitch place cts grt route final clock-report check-floorplan check-floorplan-bad picture early versions clean-flow

synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
gplace: $(BUILD)/5_gplace.odb
stitch: $(BUILD)/6_stitch.odb
place: $(BUILD)/7_dplace.odb
cts: $(BUILD)/8_cts.odb
grt: $(BUILD)/9_grt.odb
route: $(BUILD)/10_route.odb
final: $(BUILD)/11_final.odb

$(NETLIST): $(RTL_FILES) tools/synth.tcl $(SYNTH_SDC) $(STAGE_SETTINGS)
	$(call stage,$@,$(RTL_FILES) tools/synth.tcl $(SYNTH_SDC),$(SYNTH))

$(BUILD)/1_synth.odb: $(NETLIST) flow/1_synth.tcl flow/open.tcl $(STAGE_SETTINGS)
	$(call stage,$@,$(filter-out $(STAGE_SETTINGS),$^),$(LAYOUT) flow/1_synth.tcl)

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.odb flow/2_floorplan.tcl flow/floorplan.py flow/2_floorplan_place.tcl flow/open.tcl $(STAGE_SETTINGS)
	$(call stage,$@,$(BUILD)/1_synth.odb.sha256 $(filter-out $<,$^),$(LAYOUT) flow/2_floorplan.tcl && $(OPENROAD) -python -exit flow/floorplan.py && $(LAYOUT) flow/2_floorplan_place.tcl)

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb flow/3_pdn.tcl flow/open.tcl $(STAGE_SETTINGS)
	$(call stage,$@,$<.sha256 $(filter-out $<,$^),$(LAYOUT) flow/3_pdn.tcl)

$(BUILD)/4_scan.odb: $(BUILD)/3_pdn.odb flow/4_scan.tcl flow/open.tcl $(STAGE_SETTINGS)
	$(call stage,$@,$<.sha256 $(filter-out $<,$^),$(LAYOUT) flow/4_scan.tcl)

$(BUILD)/5_gplace.odb: $(BUILD)/4_scan.odb flow/5_gplace.tcl flow/spares.tcl flow/open.tcl $(wildcard constraints/*.sdc) $(STAGE_SETTINGS)
	$(call stage,$@,$<.sha256 $(filter-out $<,$^),$(LAYOUT) flow/5_gplace.tcl)

$(BUILD)/6_stitch.odb: $(BUILD)/5_gplace.odb flow/6_stitch.tcl flow/open.tcl $(STAGE_SETTINGS)
	$(call stage,$@,$<.sha256 $(filter-out $<,$^),$(LAYOUT) flow/6_stitch.tcl)

$(BUILD)/7_dplace.odb: $(BUILD)/6_stitch.odb flow/7_dplace.tcl flow/open.tcl $(wildcard constraints/*.sdc) $(STAGE_SETTINGS)
	$(call stage,$@,$<.sha256 $(filter-out $<,$^),$(LAYOUT) flow/7_dplace.tcl)

$(BUILD)/8_cts.odb: $(BUILD)/7_dplace.odb flow/8_cts.tcl flow/open_corners.tcl flow/clock_report.tcl flow/stage_report.tcl $(wildcard constraints/*.sdc) $(STAGE_SETTINGS)
	$(call stage,$@,$<.sha256 $(filter-out $<,$^),$(LAYOUT) flow/8_cts.tcl)

$(BUILD)/9_grt.odb: $(BUILD)/8_cts.odb flow/9_grt.tcl flow/open_corners.tcl flow/clock_report.tcl flow/stage_report.tcl $(wildcard constraints/*.sdc) $(STAGE_SETTINGS)
	$(call stage,$@,$<.sha256 $(filter-out $<,$^),$(LAYOUT) flow/9_grt.tcl)

$(BUILD)/10_route.odb: $(BUILD)/9_grt.odb flow/10_route.tcl flow/open_corners.tcl flow/clock_report.tcl flow/stage_report.tcl $(wildcard constraints/*.sdc) $(STAGE_SETTINGS)
	$(call stage,$@,$<.sha256 $(filter-out $<,$^),$(LAYOUT) flow/10_route.tcl)

$(BUILD)/11_final.odb: $(BUILD)/10_eco.odb flow/11_final.tcl flow/gds.py flow/open_corners.tcl flow/clock_report.tcl flow/stage_report.tcl $(wildcard constraints/*.sdc) $(STAGE_SETTINGS)
	$(call stage,$@,$<.sha256 $(filter-out $<,$^),$(LAYOUT) flow/11_final.tcl && $(PYTHON_EXE) flow/gds.py)

# the tree's latency at the slow corner, by region and domain, of a saved stage
CLOCK_STAGE ?= 8_cts
clock-report: $(BUILD)/$(CLOCK_STAGE).odb
	CLOCK_STAGE=$(CLOCK_STAGE) $(LAYOUT) flow/clock_report.tcl

check-floorplan: $(BUILD)/7_dplace.odb
	$(OPENROAD) -python -exit flow/check_floorplan.py

# a routing layer above M7 in the settings must be refused
check-floorplan-bad: $(BUILD)/7_dplace.odb
	@if $(MAKE) --no-print-directory -o $(BUILD)/7_dplace.odb check-floorplan SETTINGS=tests/cases/route_above_m7.mk > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  cat $(BUILD)/check_floorplan_bad.log; echo "the check passed a bad setting"; exit 1; \
	fi
	@grep "MISS" $(BUILD)/check_floorplan_bad.log
	@echo "the check refused the bad setting, as it should"

picture: doc/layout_placed.png doc/layout_routed.png doc/congestion.png
doc/layout_placed.png: $(BUILD)/7_dplace.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py

doc/layout_routed.png: $(BUILD)/11_final.odb flow/picture.py
	PICTURE_DEF=$(BUILD)/final.def PICTURE=$@ $(PYTHON_EXE) flow/picture.py

# global-route demand against track capacity, beside the layout picture
doc/congestion.png: $(BUILD)/9_grt.odb $(BUILD)/11_final.odb flow/write_guides.tcl flow/congestion.py
	$(LAYOUT) flow/write_guides.tcl > $(BUILD)/9_grt_guide.log
	$(PYTHON_EXE) flow/congestion.py $(BUILD)/9_grt.guide $(BUILD)/final.def $@ | tee $(BUILD)/congestion.txt

build/pictures/%.png: $(BUILD)/%.def flow/picture.py
	@mkdir -p $(dir $@)
	PICTURE_DEF=$< PICTURE=$@ $(PYTHON_EXE) flow/picture.py

early: $(BUILD)/7_dplace.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/7_dplace.def

versions:
	@echo "$(TOOL_VERSIONS)"

clean-flow:
	rm -rf $(BUILD) $(SYNTH_DIR)

# any layout script in the flow's environment, as in 'make layout-script SCRIPT=report.tcl'
layout-script:
	$(LAYOUT) $(SCRIPT)

# netlists of the placed and the routed design, and the proof of the routed one against the RTL
netlist: $(BUILD)/7_dplace_netlist.v $(BUILD)/11_final_netlist.v
$(BUILD)/%_netlist.v: $(BUILD)/%.odb flow/write_netlist.tcl
	$(call stage,$@,$<.sha256 flow/write_netlist.tcl,NETLIST_STAGE=$* $(LAYOUT) flow/write_netlist.tcl)

equivalence: $(BUILD)/11_final_netlist.v
	$(EQUIVALENCE_RUN) $<

include tools/equivalence.mk
include flow/eco.mk
include flow/views.mk
include tests/tests.mk
include tests/reset/reset.mk
include tests/scan/scan.mk
include tests/power/power.mk

# the test command of the README, as CI runs it
ci:
	bash tests/ci.sh

# outline and utilization of the routed design
check-outline: $(BUILD)/11_final.odb
	$(OPENROAD) -python -exit flow/check_outline.py $(BUILD)/final.def $(CORE_UTILIZATION) $(ASPECT_RATIO) $(CORE_WIDTH) $(CORE_HEIGHT)

# a core other than the fixed outline must be refused
check-outline-bad: $(BUILD)/11_final.odb
	@if $(OPENROAD) -python -exit flow/check_outline.py $(BUILD)/final.def 70 $(ASPECT_RATIO) 266.76 177.93 > $(BUILD)/check_outline_bad.log 2>&1; then \
	  cat $(BUILD)/check_outline_bad.log; echo "the check passed a wrong outline"; exit 1; \
	fi
	@grep "MISS" $(BUILD)/check_outline_bad.log
	@echo "the check refused the wrong outline, as it should"

# insertion delay and skew of each domain and clk_core region, one corner a session
CLOCK_CORNERS = SS TT FF
clock-corners: $(foreach corner,$(CLOCK_CORNERS),$(BUILD)/clock_$(corner).txt)
	$(PYTHON) flow/check_clocks.py 380 60 $^

clock-corners-bad: $(foreach corner,$(CLOCK_CORNERS),$(BUILD)/clock_$(corner).txt)
	@if $(PYTHON) flow/check_clocks.py 250 60 $^ > $(BUILD)/clock_corners_bad.log 2>&1; then \
	  cat $(BUILD)/clock_corners_bad.log; echo "the check passed an insertion limit that the tree exceeds"; exit 1; \
	fi
	@grep "MISS" $(BUILD)/clock_corners_bad.log | head -3
	@echo "the check refused the tighter limit, as it should"

$(BUILD)/clock_%.txt: $(BUILD)/11_final.odb flow/clock_corners.tcl flow/clock_report.tcl
	CLOCK_CORNER=$* $(LAYOUT) flow/clock_corners.tcl > $@

# the routed design from this checkout, the sign-off command on it and the project's own checks
.PHONY: signoff check-outline check-outline-bad clock-corners clock-corners-bad
signoff:
	bash tests/signoff.sh
