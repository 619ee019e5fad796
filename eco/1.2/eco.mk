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
  spare-scan-shift spare-reset-check spare-idle-power spare-masks spare-masks-bad spare-inventory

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
