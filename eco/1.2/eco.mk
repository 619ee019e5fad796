# Release 1.2: a write to a read-only register is answered with ERROR, as a metal-only ECO on the
# routed, filled layout of release 1.1, built from the spare cells that release 1.0 placed.
# The release 1.1 patches and then these are applied to a copy under build/eco12/src.

SPARE_DIR = build/eco12
SPARE_SRC = $(SPARE_DIR)/src
SPARE_SYNTH = $(SPARE_DIR)/synth
SPARE_FLOW = $(SPARE_DIR)/flow
SPARE_PATCHES = $(ECO_PATCHES) eco/1.2/rtl.patch $(wildcard eco/1.2/tb.patch)
SPARE_RTL_FILES = $(addprefix $(SPARE_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
SPARE_CONFIG = signoff/read_only_error.toml

.PHONY: spare-src spare-design spare-synth spare-plan spare-route spare-final spare-netlist spare-views spare-views-commit \
  spare-views-verify spare-equivalence spare-equivalence-bad spare-unit spare-picture spare-checks spare-checks-bad \
  spare-scan-shift spare-reset-check spare-idle-power spare-masks spare-masks-bad spare-inventory spare-nogate

# the released sources with the patches of 1.1 and 1.2 applied
$(SPARE_SRC)/.patched: $(ECO_COPIED) $(SPARE_PATCHES) eco/1.2/eco.mk
	@rm -rf $(SPARE_SRC) && mkdir -p $(SPARE_SRC)
	@tar cf - $(ECO_COPIED) | tar xf - -C $(SPARE_SRC)
	@for p in $(SPARE_PATCHES); do patch -s -p1 -d $(SPARE_SRC) < $$p || exit 1; done
	@touch $@
	@echo "$(SPARE_SRC): released sources with $(SPARE_PATCHES) applied"
spare-src: $(SPARE_SRC)/.patched

# the patched RTL, synthesized with the release's settings
$(SPARE_SYNTH)/$(DESIGN).v: $(SPARE_SRC)/.patched tools/synth.tcl $(STAGE_SETTINGS)
	$(call stage,$@,$(SPARE_RTL_FILES) tools/synth.tcl $(SPARE_SRC)/constraints/func.sdc,SYNTH_DIR=$(SPARE_SYNTH) SYNTH_SDC=$(SPARE_SRC)/constraints/func.sdc RTL_FILES="$(SPARE_RTL_FILES)" $(SYNTH))
spare-synth: $(SPARE_SYNTH)/$(DESIGN).v

$(SPARE_DIR)/design.json: $(SPARE_SRC)/.patched eco/design.py
	$(PYTHON) eco/design.py $(SPARE_SRC) > $@
spare-design: $(SPARE_DIR)/design.json

# the routed, filled database of release 1.1 and its cells
$(SPARE_FLOW)/0_start.odb: $(ECO_FLOW)/11_final.odb
	@mkdir -p $(SPARE_FLOW)
	cp $< $@

$(SPARE_FLOW)/start_cells.txt: $(SPARE_FLOW)/0_start.odb eco/db_cells.tcl
	ECO_START=0_start ECO_CELLS=$@ BUILD=$(SPARE_FLOW) $(LAYOUT) eco/db_cells.tcl > $(SPARE_FLOW)/start_cells.log

# the changed registers and their cones, found as release 1.1 found them, against the routed netlist of 1.1
$(SPARE_FLOW)/cone.tcl: $(ECO_FLOW)/11_final_netlist.v $(SPARE_SYNTH)/$(DESIGN).v $(SPARE_FLOW)/start_cells.txt eco/cone.py eco/netlist_values.py
	$(PYTHON) eco/cone.py $(ECO_FLOW)/11_final_netlist.v $(SPARE_SYNTH)/$(DESIGN).v $(SPARE_FLOW)/start_cells.txt $(LIB_DIR) $@ | tee $(SPARE_FLOW)/cone.txt

# the copied gates as logic, mapped onto the spare types at the slow corner
SPARE_CELLS = $(addsuffix _ASAP7_75t_R,INVx2 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 TIELOx1)
# One net of the changed registers' cone in the layout, whose loads lead only to them, is given a new
# driver: the net of the patched synthesis that yields the patched registers, with its cone.
# A layout net is reused only if it keeps below M5 and has this much setup slack in the 1.1 layout.
SPARE_REUSE_SLACK_PS = 90
$(SPARE_FLOW)/rectify.tcl: $(SPARE_FLOW)/cone.tcl $(SPARE_FLOW)/net_slacks.txt eco/1.2/rectify.py eco/netlist_values.py
	$(PYTHON) eco/1.2/rectify.py $(ECO_FLOW)/11_final_netlist.v $(SPARE_SYNTH)/$(DESIGN).v $< $(LIB_DIR) $@ \
	  $(SPARE_FLOW)/net_slacks.txt $(ECO_FLOW)/final.def $(SPARE_REUSE_SLACK_PS) | tee $(SPARE_FLOW)/rectify.txt

$(SPARE_FLOW)/cone.v: $(SPARE_FLOW)/rectify.tcl eco/1.2/spare_cone.py
	$(PYTHON) eco/1.2/spare_cone.py $< $(LIB_DIR) $@ $(SPARE_FLOW)/cone_ports.txt

# timed against the arrivals and required times of the 1.1 layout, less an allowance for the wires to the spares
SPARE_WIRE_MARGIN_PS = 200
$(SPARE_FLOW)/cone.sdc: $(SPARE_FLOW)/cone_times.txt eco/1.2/cone_sdc.py
	$(PYTHON) eco/1.2/cone_sdc.py $< $@ $(SPARE_WIRE_MARGIN_PS)

$(SPARE_FLOW)/cone_spares.v: $(SPARE_FLOW)/cone.v $(SPARE_FLOW)/cone.sdc tools/spare_map.tcl
	SPARE_LIBS="$(call slow_libs,RVT)" SPARE_CELLS="$(SPARE_CELLS)" SPARE_CONE=$< SPARE_SDC=$(SPARE_FLOW)/cone.sdc SPARE_NETLIST=$@ \
	  $(SPARE_MAP) > $(SPARE_FLOW)/cone_spares.log

# the spares nearest to the connected pins, and the rewiring
$(SPARE_FLOW)/spare_plan.tcl: $(SPARE_FLOW)/cone_spares.v $(SPARE_FLOW)/cone_times.txt $(ECO_FLOW)/11_final.odb eco/1.2/spare_place.py
	$(PYTHON) eco/1.2/spare_place.py $< $(SPARE_FLOW)/cone_ports.txt $(SPARE_FLOW)/cone_times.txt $(ECO_FLOW)/final.def $@ | tee $(SPARE_FLOW)/spare_plan.txt
spare-plan: $(SPARE_FLOW)/spare_plan.tcl

$(SPARE_FLOW)/1_rewired.odb: $(SPARE_FLOW)/0_start.odb $(SPARE_FLOW)/spare_plan.tcl eco/1.2/rewire.tcl flow/open.tcl $(STAGE_SETTINGS)
	$(call stage,$@,$(ECO_FLOW)/11_final.odb.sha256 $(SPARE_FLOW)/spare_plan.tcl eco/1.2/rewire.tcl flow/open.tcl,BUILD=$(SPARE_FLOW) SPARE_PLAN=$(SPARE_FLOW)/spare_plan.tcl $(LAYOUT) eco/1.2/rewire.tcl)

# the changed nets routed in a scratch session with every other wire held
$(SPARE_FLOW)/2_route.def: $(SPARE_FLOW)/1_rewired.odb eco/1.2/route.tcl $(STAGE_SETTINGS)
	$(call stage,$@,$<.sha256 eco/1.2/route.tcl,BUILD=$(SPARE_FLOW) $(LAYOUT) eco/1.2/route.tcl)

# the changed nets' wiring put into the rewired DEF, read into a database, and reported
$(SPARE_FLOW)/3_spliced.odb: $(SPARE_FLOW)/2_route.def eco/1.2/splice.py eco/1.2/import.tcl $(STAGE_SETTINGS)
	$(call stage,$@,$<.sha256 eco/1.2/splice.py eco/1.2/import.tcl,$(PYTHON) eco/1.2/splice.py $(SPARE_FLOW)/1_rewired.def $< $(SPARE_FLOW)/eco12_nets.txt $(SPARE_FLOW)/3_spliced.def && BUILD=$(SPARE_FLOW) $(LAYOUT) eco/1.2/import.tcl)

SPARE_SDC = export SYNTH_SDC=$(SPARE_SRC)/constraints/func.sdc SHIFT_SDC=$(SPARE_SRC)/constraints/shift.sdc BUILD=$(SPARE_FLOW)
$(SPARE_FLOW)/11_final.odb: $(SPARE_FLOW)/3_spliced.odb eco/1.2/final.tcl flow/gds.py flow/open_corners.tcl flow/clock_report.tcl flow/stage_report.tcl $(STAGE_SETTINGS)
	$(call stage,$@,$<.sha256 eco/1.2/final.tcl flow/gds.py flow/open_corners.tcl flow/clock_report.tcl flow/stage_report.tcl $(SPARE_SRC)/constraints/func.sdc,$(SPARE_SDC) && $(LAYOUT) eco/1.2/final.tcl && $(PYTHON_EXE) flow/gds.py)
spare-final: $(SPARE_FLOW)/11_final.odb

$(SPARE_FLOW)/cone_times.txt: $(SPARE_FLOW)/cone.v $(ECO_FLOW)/11_final.odb eco/1.2/arrivals.tcl
	$(ECO_SDC) BUILD=$(ECO_FLOW) SPARE_PORTS=$(SPARE_FLOW)/cone_ports.txt SPARE_TIMES=$@ && $(LAYOUT) eco/1.2/arrivals.tcl > $(SPARE_FLOW)/cone_times.log

# the slack of every net of the 1.1 layout, and the layers that its wires use, for the choice of nets to reuse
$(SPARE_FLOW)/net_slacks.txt: $(ECO_FLOW)/11_final.odb eco/1.2/net_slacks.tcl
	@mkdir -p $(SPARE_FLOW)
	$(ECO_SDC) BUILD=$(ECO_FLOW) SPARE_SLACKS=$@ && $(LAYOUT) eco/1.2/net_slacks.tcl > $(SPARE_FLOW)/net_slacks.log

$(SPARE_FLOW)/11_final_netlist.v: $(SPARE_FLOW)/11_final.odb flow/write_netlist.tcl
	$(call stage,$@,$<.sha256 flow/write_netlist.tcl,NETLIST_STAGE=11_final BUILD=$(SPARE_FLOW) $(LAYOUT) flow/write_netlist.tcl)
spare-netlist: $(SPARE_FLOW)/11_final_netlist.v

# views and proofs reuse the release's rules in the ECO's folder; -o keeps them from reaching back to the
# release's stages, which that folder does not hold
SPARE_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARE_FLOW) SYNTH_SDC=$(SPARE_SRC)/constraints/func.sdc \
  SHIFT_SDC=$(SPARE_SRC)/constraints/shift.sdc -o $(SPARE_FLOW)/10_route.odb -o $(SPARE_FLOW)/10_eco.odb -o $(SPARE_FLOW)/11_final.odb
spare-views: spare-final
	$(SPARE_MAKE) VIEW_MANIFEST=views/1.2/manifest.txt views

spare-views-commit: spare-views
	@mkdir -p views/1.2
	cp $(addprefix $(SPARE_FLOW)/views/,$(COMMITTED_VIEWS)) views/1.2/
	cp $(SPARE_FLOW)/views/manifest.txt views/1.2/manifest.txt

spare-views-verify: spare-final
	$(SPARE_MAKE) VIEW_MANIFEST=views/1.2/manifest.txt views-verify

spare-unit: $(SPARE_SRC)/.patched
	$(MAKE) --no-print-directory -C $(SPARE_SRC) -f $(CURDIR)/tests/tests.mk unit UNIT_BUILD=$(CURDIR)/$(SPARE_DIR)/unit

# the patched RTL against the ECO's routed netlist, and the same proof refusing a changed gate
SPARE_EQUIVALENCE = $(SPARE_MAKE) RTL_FILES="$(SPARE_RTL_FILES)" SYNTH_DIR=$(SPARE_SYNTH) EQUIVALENCE_WORK=$(SPARE_DIR)/equivalence
# the patched RTL synthesized without fine clock gates, which the proof reads; CI builds it ahead of the layout
spare-nogate: $(SPARE_SRC)/.patched
	$(SPARE_EQUIVALENCE) $(SPARE_SYNTH)_nogate/$(DESIGN).v

spare-equivalence: spare-netlist
	$(SPARE_EQUIVALENCE) -o $(SPARE_FLOW)/11_final_netlist.v equivalence

spare-equivalence-bad: spare-netlist
	$(SPARE_EQUIVALENCE) equivalence-bad

# the project's own checks on the ECO's routed database, each in a folder of its own
SPARE_CHECKS = $(SPARE_MAKE) SCAN_BUILD=$(SPARE_DIR)/scan SCAN_LENGTHS=tests/scan/lengths_1.1.txt RESET_BUILD=$(SPARE_DIR)/reset \
  POWER_BUILD=$(SPARE_DIR)/power -o $(SPARE_FLOW)/11_final_netlist.v

spare-scan-shift: spare-netlist
	$(SPARE_CHECKS) scan-shift scan-lengths-bad

$(SPARE_DIR)/reset_rtl.f: tests/reset/rtl.f $(SPARE_SRC)/.patched
	sed -E 's%^(rtl|sim)/%$(SPARE_SRC)/\1/%' $< > $@

spare-reset-check: spare-netlist $(SPARE_DIR)/reset_rtl.f
	$(RESET_CHECK) $(SPARE_DIR)/reset_rtl.f $(SPARE_DIR)/reset/rtl
	$(SPARE_CHECKS) reset-check-netlist

spare-idle-power: spare-netlist
	$(SPARE_CHECKS) idle-power

spare-checks: spare-final spare-netlist
	$(SPARE_CHECKS) clock-corners check-outline
	$(PYTHON) flow/check_slvt.py $(SPARE_FLOW)/final.def 32

spare-checks-bad: spare-final spare-netlist
	$(SPARE_CHECKS) clock-corners-bad check-outline-bad scan-shift-bad idle-power-bad
	! $(PYTHON) flow/check_slvt.py $(SPARE_FLOW)/final.def 10

# the layout of 1.2 with the spares that it uses and the nets that it routed again
spare-picture: doc/layout_eco_1.2.png
doc/layout_eco_1.2.png: $(SPARE_FLOW)/11_final.odb eco/1.2/picture.py
	PICTURE_DEF=$(SPARE_FLOW)/final.def PICTURE_NETS=$(SPARE_FLOW)/eco12_nets.txt PICTURE=$@ \
	  PICTURE_DETAIL=doc/layout_eco_1.2_detail.png $(PYTHON_EXE) eco/1.2/picture.py

# the spare cells used and left, by type and by area of the core
spare-inventory: doc/spares_1.2.txt
doc/spares_1.2.txt: $(SPARE_FLOW)/11_final.odb eco/1.2/spare_inventory.py
	$(PYTHON) eco/1.2/spare_inventory.py $(SPARE_FLOW)/final.def $@

# the mask list: the GDS of 1.1 and 1.2 compared layer by layer; every base layer and every layer from V4
# up must be equal
SPARE_KEPT_LAYERS = V4,M5,V5,M6,V6,M7,V7,M8,V8,M9,V9,Pad
spare-masks: doc/masks_1.2.txt
doc/masks_1.2.txt: $(SPARE_FLOW)/11_final.odb $(ECO_FLOW)/11_final.odb eco/1.2/masks.py
	$(PYTHON_EXE) eco/1.2/masks.py --keep $(SPARE_KEPT_LAYERS) $(ECO_FLOW)/final.gds $(SPARE_FLOW)/final.gds $@

# the same comparison must refuse 1.0 against 1.1, whose base layers differ
spare-masks-bad: $(ECO_FLOW)/11_final.odb
	! $(PYTHON_EXE) eco/1.2/masks.py --keep $(SPARE_KEPT_LAYERS) $(RELEASE_BUILD)/final.gds $(ECO_FLOW)/final.gds $(SPARE_DIR)/masks_bad.txt
