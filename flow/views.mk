# hand-off views of the routed design: GDS, abstract, netlist, parasitics and a timing view at each corner,
# and the constraints of both modes resolved by the layout tool
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEWS_DIR = $(BUILD)/views
VIEWS_AGAIN = $(BUILD)/views_again
VIEWS_WORK = $(BUILD)/views_work
VIEW_MANIFEST ?= views/manifest.txt
COMMITTED_VIEWS = $(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib) $(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc)
VIEW_FILES = $(DESIGN).gds $(DESIGN).v $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).spef) $(COMMITTED_VIEWS)
export VIEWS_WORK

.PHONY: views views-commit views-readback-bad views-verify views-verify-bad views-check views-check-bad views-again-fresh

views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) $(VIEWS_DIR)/manifest.txt $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/$(mode)_readback.log)
	ls -l $(VIEWS_DIR)

views-commit: views
	@mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/
	cp $(VIEWS_DIR)/manifest.txt views/manifest.txt

# the timing views' constraints: the functional ones without port drivers and loads
$(VIEWS_WORK)/func_view.sdc: $(SYNTH_SDC) flow/view_sdc.py
	@mkdir -p $(dir $@)
	$(PYTHON) flow/view_sdc.py timing_view $< $@

# the committed views name the project's script that wrote them, in place of the tool
written_by = sed -i -E '1s%generated-by: .*[^ */]%written by $(1) (make views) from the routed design%' $(2)

# views written into a folder: $(1) the folder, $(2) its name in the logs
define view_rules
$(1)/$(DESIGN)_%.lib $(1)/$(DESIGN)_%.spef: $(BUILD)/11_final.odb flow/views.tcl $(VIEWS_WORK)/func_view.sdc
	@mkdir -p $(1)
	VIEW_CORNER=$$* VIEWS=$(1) VIEW_SDC=$(VIEWS_WORK)/func_view.sdc $(LAYOUT) flow/views.tcl > $(VIEWS_WORK)/$(2)_$$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/$(2)_$$*.log; exit 1; }
	$$(call written_by,flow/views.tcl,$(1)/$(DESIGN)_$$*.lib $$(if $$(filter SS,$$*),$(1)/$(DESIGN).lef))

$(1)/$(DESIGN).lef $(1)/$(DESIGN).v: $(1)/$(DESIGN)_SS.lib
	@test -f $$@ || { echo "$$@ was not written with the slow corner's view"; exit 1; }

$(1)/$(DESIGN)_func.sdc: $(1)/$(DESIGN)_SS.spef flow/views_sdc.tcl $(SYNTH_SDC)
	VIEW_MODE=func SDC=$(SYNTH_SDC) VIEW_SDC_STEP=write VIEWS=$(1) VIEW_SLACK=$(VIEWS_WORK)/$(2)_func.slack \
	  $(LAYOUT) flow/views_sdc.tcl > $(VIEWS_WORK)/$(2)_func_sdc.log 2>&1 || { tail -20 $(VIEWS_WORK)/$(2)_func_sdc.log; exit 1; }
	$$(call written_by,flow/views_sdc.tcl,$(1)/$(DESIGN)_func.sdc)

$(1)/$(DESIGN)_shift.sdc: $(1)/$(DESIGN)_SS.spef flow/views_sdc.tcl $(SHIFT_SDC)
	VIEW_MODE=shift SDC=$(SHIFT_SDC) VIEW_SDC_STEP=write VIEWS=$(1) VIEW_SLACK=$(VIEWS_WORK)/$(2)_shift.slack \
	  $(LAYOUT) flow/views_sdc.tcl > $(VIEWS_WORK)/$(2)_shift_sdc.log 2>&1 || { tail -20 $(VIEWS_WORK)/$(2)_shift_sdc.log; exit 1; }
	$$(call written_by,flow/views_sdc.tcl,$(1)/$(DESIGN)_shift.sdc)
endef
$(eval $(call view_rules,$(VIEWS_DIR),views))
$(eval $(call view_rules,$(VIEWS_AGAIN),again))

$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD)/11_final.odb
	@mkdir -p $(dir $@)
	cp $(BUILD)/final.gds $@

# each written constraint file, read alone in a fresh session, must give the worst slack of its original
$(VIEWS_WORK)/%_readback.log: $(VIEWS_DIR)/$(DESIGN)_%.sdc flow/views_sdc.tcl
	VIEW_MODE=$* SDC=$< VIEW_SDC_STEP=read VIEWS=$(VIEWS_DIR) VIEW_SLACK=$(VIEWS_WORK)/views_$*.slack \
	  $(LAYOUT) flow/views_sdc.tcl > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	@if grep -E "\[(WARNING|ERROR)" $@.tmp; then echo "$< does not read back cleanly"; exit 1; fi
	@grep "views_sdc:" $@.tmp
	@mv $@.tmp $@

# the written func constraints with clk_core's setup uncertainty raised by 10 ps must be refused
views-readback-bad: $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_WORK)/func_readback.log
	sed 's/^set_clock_uncertainty -setup 20.0000 clk_core$$/set_clock_uncertainty -setup 30.0000 clk_core/' $< > $(VIEWS_WORK)/func_bad.sdc
	@if VIEW_MODE=func SDC=$(VIEWS_WORK)/func_bad.sdc VIEW_SDC_STEP=read VIEWS=$(VIEWS_DIR) VIEW_SLACK=$(VIEWS_WORK)/views_func.slack \
	    $(LAYOUT) flow/views_sdc.tcl > $(VIEWS_WORK)/readback_bad.log 2>&1; then \
	  cat $(VIEWS_WORK)/readback_bad.log; echo "the read-back passed altered constraints"; exit 1; \
	fi
	@grep "MISS" $(VIEWS_WORK)/readback_bad.log
	@echo "the read-back refused the altered constraints, as it should"

$(VIEWS_DIR)/manifest.txt: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) flow/views_manifest.py
	$(PYTHON) flow/views_manifest.py write $@ $(VIEWS_DIR) $(VIEW_FILES)

# a rebuild of every hand-off file, the GDS by the final stage's writer, held to the manifest
views-again-fresh:
	rm -rf $(VIEWS_AGAIN) $(VIEWS_WORK)/gds

$(addprefix $(VIEWS_AGAIN)/,$(VIEW_FILES)): views-again-fresh

$(VIEWS_AGAIN)/$(DESIGN).gds: $(BUILD)/11_final.odb flow/gds.py
	@mkdir -p $(dir $@) $(VIEWS_WORK)/gds
	ln -sf $(abspath $(BUILD)/final.def) $(VIEWS_WORK)/gds/final.def
	BUILD=$(VIEWS_WORK)/gds $(PYTHON_EXE) flow/gds.py > $(VIEWS_WORK)/again_gds.log 2>&1 || { tail -20 $(VIEWS_WORK)/again_gds.log; exit 1; }
	mv $(VIEWS_WORK)/gds/final.gds $@

views-verify: $(addprefix $(VIEWS_AGAIN)/,$(VIEW_FILES))
	$(PYTHON) flow/views_manifest.py compare $(VIEW_MANIFEST) $(VIEWS_AGAIN)

# the built views' own manifest with the abstract's checksum altered must be refused
views-verify-bad: $(VIEWS_DIR)/manifest.txt
	sed -E '/^$(DESIGN).lef /s/ [0-9a-f]{64}$$/ $(shell printf '0%.0s' $$(seq 64))/' $< > $(VIEWS_WORK)/manifest_bad.txt
	@if $(PYTHON) flow/views_manifest.py compare $(VIEWS_WORK)/manifest_bad.txt $(VIEWS_DIR) > $(VIEWS_WORK)/views_verify_bad.log 2>&1; then \
	  cat $(VIEWS_WORK)/views_verify_bad.log; echo "the comparison passed an altered manifest"; exit 1; \
	fi
	@grep "MISS" $(VIEWS_WORK)/views_verify_bad.log
	@grep -q "MISS $(DESIGN).lef differs" $(VIEWS_WORK)/views_verify_bad.log
	@echo "the comparison refused the altered manifest, as it should"

# port timing of the block against a top that holds each timing view as one cell
$(VIEWS_WORK)/block_%.txt: $(BUILD)/11_final.odb $(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEWS_DIR)/$(DESIGN)_func.sdc flow/views_check.tcl
	VIEW_CORNER=$* VIEW_CHECK_SIDE=block VIEWS=$(VIEWS_DIR) VIEW_CHECK_TABLE=$@ \
	  $(LAYOUT) flow/views_check.tcl > $(VIEWS_WORK)/block_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/block_$*.log; exit 1; }

$(VIEWS_WORK)/top_func.sdc: $(VIEWS_DIR)/$(DESIGN)_func.sdc flow/view_sdc.py
	$(PYTHON) flow/view_sdc.py top $< $@

# VIEW_LIB and VIEW_CORNER name the view and the corner at which the top is timed
top_timing = VIEW_CORNER=$(1) VIEW_CHECK_SIDE=top VIEW_LIB=$(2) VIEW_CHECK_TABLE=$(3) \
  $(LAYOUT) flow/views_check.tcl > $(3:.txt=.log) 2>&1 || { tail -20 $(3:.txt=.log); exit 1; }

$(VIEWS_WORK)/top_%.txt: $(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_WORK)/block_%.txt $(VIEWS_WORK)/top_func.sdc flow/views_check.tcl
	$(call top_timing,$*,$<,$@)

VIEW_TOLERANCE = 2
views-check: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/block_$(corner).txt $(VIEWS_WORK)/top_$(corner).txt)
	@status=0; for corner in $(VIEW_CORNERS); do \
	  $(PYTHON) flow/views_check.py $$corner $(VIEWS_WORK)/block_$$corner.txt $(VIEWS_WORK)/top_$$corner.txt \
	    $(VIEWS_DIR)/$(DESIGN)_func.sdc --tolerance $(VIEW_TOLERANCE) || status=1; \
	done; exit $$status

# a view with one setup arc 50 ps late, and the fast view timed at the slow corner, must both be refused
views-check-bad: $(VIEWS_WORK)/block_SS.txt $(VIEWS_WORK)/top_func.sdc $(VIEWS_DIR)/$(DESIGN)_SS.lib $(VIEWS_DIR)/$(DESIGN)_FF.lib
	$(PYTHON) tests/cases/shift_view_arc.py $(VIEWS_DIR)/$(DESIGN)_SS.lib req0_valid setup_rising 50 $(VIEWS_WORK)/shifted_SS.lib
	$(call top_timing,SS,$(VIEWS_WORK)/shifted_SS.lib,$(VIEWS_WORK)/top_shifted_SS.txt)
	$(call top_timing,SS,$(VIEWS_DIR)/$(DESIGN)_FF.lib,$(VIEWS_WORK)/top_FF_at_SS.txt)
	@for case in shifted_SS FF_at_SS; do \
	  if $(PYTHON) flow/views_check.py SS $(VIEWS_WORK)/block_SS.txt $(VIEWS_WORK)/top_$$case.txt $(VIEWS_DIR)/$(DESIGN)_func.sdc \
	      --tolerance $(VIEW_TOLERANCE) > $(VIEWS_WORK)/views_check_$$case.log 2>&1; then \
	    cat $(VIEWS_WORK)/views_check_$$case.log; echo "the check passed the bad view $$case"; exit 1; \
	  fi; \
	  grep "MISS" $(VIEWS_WORK)/views_check_$$case.log | head -3; \
	done
	@echo "the check refused both bad views, as it should"
