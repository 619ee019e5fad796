# Release 1.1: the transmit parity count, as an ECO on the routed database of release 1.0.
# rtl/ and tests/tb/ stay as released; the patches here are applied to a copy under build/eco/src,
# which is synthesized with the release's settings, and its new and changed logic is copied into
# the routed 1.0 database (build/flow/10_eco.odb) as an ECO in build/eco/flow.

ECO_DIR = build/eco
RELEASE_BUILD = build/flow
ECO_SRC = $(ECO_DIR)/src
ECO_SYNTH = $(ECO_DIR)/synth
ECO_FLOW = $(ECO_DIR)/flow
ECO_PATCHES = eco/rtl.patch eco/constraints.patch $(wildcard eco/tb.patch)
ECO_COPIED = design.json $(shell find rtl sim tests constraints -type f 2>/dev/null | sort)
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: eco-src eco-design eco-synth eco-cone eco-route eco-final eco-netlist eco-views eco-views-commit eco-views-verify \
  eco-equivalence eco-equivalence-bad eco-except eco-unit eco-picture eco-checks eco-checks-bad eco-scan-shift eco-reset-check eco-idle-power

# the released sources, copied, with the patches applied
$(ECO_SRC)/.patched: $(ECO_COPIED) $(ECO_PATCHES) eco/eco.mk
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC)
	@for p in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$p || exit 1; done
	@touch $@
	@echo "$(ECO_SRC): released sources with $(ECO_PATCHES) applied"
eco-src: $(ECO_SRC)/.patched

# the patched RTL, synthesized with the release's settings
$(ECO_SYNTH)/$(DESIGN).v: $(ECO_SRC)/.patched tools/synth.tcl $(STAGE_SETTINGS)
	$(call stage,$@,$(ECO_RTL_FILES) tools/synth.tcl $(ECO_SRC)/constraints/func.sdc,SYNTH_DIR=$(ECO_SYNTH) SYNTH_SDC=$(ECO_SRC)/constraints/func.sdc RTL_FILES="$(ECO_RTL_FILES)" $(SYNTH))
eco-synth: $(ECO_SYNTH)/$(DESIGN).v

# the patched design description, with its paths from the project's root as the sign-off command reads them
$(ECO_DIR)/design.json: $(ECO_SRC)/.patched eco/design.py
	$(PYTHON) eco/design.py $(ECO_SRC) > $@
eco-design: $(ECO_DIR)/design.json

# changed registers and the cones to copy, from the routed netlist of the release and the patched synthesis
$(ECO_FLOW)/0_start.odb: $(RELEASE_BUILD)/10_eco.odb
	@mkdir -p $(ECO_FLOW)
	cp $< $@

$(ECO_FLOW)/start_cells.txt: $(ECO_FLOW)/0_start.odb eco/db_cells.tcl
	ECO_START=0_start ECO_CELLS=$@ BUILD=$(ECO_FLOW) $(LAYOUT) eco/db_cells.tcl > $(ECO_FLOW)/start_cells.log

$(ECO_FLOW)/cone.tcl: $(RELEASE_BUILD)/10_eco_netlist.v $(ECO_SYNTH)/$(DESIGN).v $(ECO_FLOW)/start_cells.txt eco/cone.py eco/netlist_values.py
	$(PYTHON) eco/cone.py $(RELEASE_BUILD)/10_eco_netlist.v $(ECO_SYNTH)/$(DESIGN).v $(ECO_FLOW)/start_cells.txt $(LIB_DIR) $@ | tee $(ECO_FLOW)/cone.txt
eco-cone: $(ECO_FLOW)/cone.tcl

# the cones copied into the released layout, placed, clocked, stitched and routed
$(ECO_FLOW)/10_route.odb: $(ECO_FLOW)/0_start.odb $(ECO_FLOW)/cone.tcl eco/insert.tcl flow/open.tcl $(ECO_SRC)/.patched $(STAGE_SETTINGS)
	$(call stage,$@,$(RELEASE_BUILD)/10_eco.odb.sha256 $(ECO_FLOW)/cone.tcl eco/insert.tcl flow/open.tcl $(ECO_SRC)/constraints/func.sdc,BUILD=$(ECO_FLOW) SYNTH_SDC=$(ECO_SRC)/constraints/func.sdc ECO_PLAN=$(ECO_FLOW)/cone.tcl $(LAYOUT) eco/insert.tcl)
eco-route: $(ECO_FLOW)/10_route.odb

# the released stages from ECO repair on, run in the ECO's folder with its constraints
ECO_SDC = export SYNTH_SDC=$(ECO_SRC)/constraints/func.sdc SHIFT_SDC=$(ECO_SRC)/constraints/shift.sdc BUILD=$(ECO_FLOW)
FINAL_INPUTS = flow/11_final.tcl flow/gds.py flow/open_corners.tcl flow/clock_report.tcl flow/stage_report.tcl

$(ECO_FLOW)/10_eco.odb: $(ECO_FLOW)/10_route.odb $(ECO_INPUTS) $(STAGE_SETTINGS)
	$(call stage,$@,$<.sha256 $(ECO_INPUTS) $(ECO_SRC)/constraints/func.sdc,$(ECO_SDC) && $(call eco_stage,$(ECO_FLOW)))

$(ECO_FLOW)/11_final.odb: $(ECO_FLOW)/10_eco.odb $(FINAL_INPUTS) $(STAGE_SETTINGS)
	$(call stage,$@,$<.sha256 $(FINAL_INPUTS) $(ECO_SRC)/constraints/func.sdc,$(ECO_SDC) && $(LAYOUT) flow/11_final.tcl && $(PYTHON_EXE) flow/gds.py)
eco-final: $(ECO_FLOW)/11_final.odb

$(ECO_FLOW)/11_final_netlist.v: $(ECO_FLOW)/11_final.odb flow/write_netlist.tcl
	$(call stage,$@,$<.sha256 flow/write_netlist.tcl,NETLIST_STAGE=11_final BUILD=$(ECO_FLOW) $(LAYOUT) flow/write_netlist.tcl)
eco-netlist: $(ECO_FLOW)/11_final_netlist.v

# views and proofs reuse the release's rules in the ECO's folder; -o keeps them from reaching back to the
# release's placement stages, which the ECO's folder does not hold
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_FLOW) SYNTH_SDC=$(ECO_SRC)/constraints/func.sdc \
  SHIFT_SDC=$(ECO_SRC)/constraints/shift.sdc -o $(ECO_FLOW)/10_route.odb -o $(ECO_FLOW)/10_eco.odb -o $(ECO_FLOW)/11_final.odb
eco-views: eco-final
	$(ECO_MAKE) VIEW_MANIFEST=views/1.1/manifest.txt views

# the views of release 1.1 stand beside those of 1.0, under views/1.1
eco-views-commit: eco-views
	@mkdir -p views/1.1
	cp $(addprefix $(ECO_FLOW)/views/,$(COMMITTED_VIEWS)) views/1.1/
	cp $(ECO_FLOW)/views/manifest.txt views/1.1/manifest.txt

# every hand-off file of 1.1 written again from the ECO's routed database and held to its manifest
eco-views-verify: eco-final
	$(ECO_MAKE) VIEW_MANIFEST=views/1.1/manifest.txt views-verify

# the [frozen] except list of the ECO's configuration against the cells that the ECO swept
eco-except: $(ECO_FLOW)/10_route.odb eco/frozen_except.py
	$(PYTHON) eco/frozen_except.py check $(ECO_FLOW)/eco_swept.txt signoff/tx_parity_count.toml

# the unit tests on the patched copy, the transmit parity count's among them
eco-unit: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/tests/tests.mk unit UNIT_BUILD=$(CURDIR)/$(ECO_DIR)/unit

# the patched RTL against the ECO's routed netlist, and the same proof refusing a changed gate
ECO_EQUIVALENCE = $(ECO_MAKE) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH) EQUIVALENCE_WORK=$(ECO_DIR)/equivalence
eco-equivalence: eco-netlist
	$(ECO_EQUIVALENCE) -o $(ECO_FLOW)/11_final_netlist.v equivalence

eco-equivalence-bad: eco-netlist
	$(ECO_EQUIVALENCE) equivalence-bad

# the project's own checks on the ECO's routed database, each in a folder of its own beside the release's
ECO_CHECKS = $(ECO_MAKE) SCAN_BUILD=$(ECO_DIR)/scan SCAN_LENGTHS=tests/scan/lengths_1.1.txt RESET_BUILD=$(ECO_DIR)/reset POWER_BUILD=$(ECO_DIR)/power \
  -o $(ECO_FLOW)/11_final_netlist.v

eco-scan-shift: eco-netlist
	$(ECO_CHECKS) scan-shift scan-lengths-bad

$(ECO_DIR)/reset_rtl.f: tests/reset/rtl.f $(ECO_SRC)/.patched
	sed -E 's%^(rtl|sim)/%$(ECO_SRC)/\1/%' $< > $@

eco-reset-check: eco-netlist $(ECO_DIR)/reset_rtl.f
	$(RESET_CHECK) $(ECO_DIR)/reset_rtl.f $(ECO_DIR)/reset/rtl
	$(ECO_CHECKS) reset-check-netlist

eco-idle-power: eco-netlist
	$(ECO_CHECKS) idle-power

eco-checks: eco-final eco-netlist
	$(ECO_CHECKS) clock-corners check-outline
	$(PYTHON) flow/check_slvt.py $(ECO_FLOW)/final.def 32

# the refusal cases of the own checks, on the ECO's database
eco-checks-bad: eco-final eco-netlist
	$(ECO_CHECKS) clock-corners-bad check-outline-bad scan-shift-bad idle-power-bad
	! $(PYTHON) flow/check_slvt.py $(ECO_FLOW)/final.def 10

# the ECO's layout with its added cells marked
eco-picture: doc/layout_eco_1.1.png
doc/layout_eco_1.1.png: $(ECO_FLOW)/11_final.odb $(RELEASE_BUILD)/11_final.odb eco/picture.py
	PICTURE_DEF=$(ECO_FLOW)/final.def START_DEF=$(RELEASE_BUILD)/final.def PICTURE=$@ $(PYTHON_EXE) eco/picture.py
