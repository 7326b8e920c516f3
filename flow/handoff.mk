# Hand-off views of fps_engine and their checks
# Included by the top Makefile after flow/backend.mk.

include tools/handoff_tools.mk

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(SIGNED_DIR)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_SPEF = $(HANDOFF_WORK)/fps_engine.spef
SDC_HELPER = /opt/signoff/sdc.tcl
SDC_func = $(FUNC_SDC)
SDC_shift = $(SHIFT_SDC)

# Views that are committed, and the whole hand-off
COMMITTED_VIEWS = fps_engine.lef $(foreach corner,$(HANDOFF_CORNERS),fps_engine_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),fps_engine.$(mode).sdc)
HANDOFF_FILES = fps_engine.gds fps_engine.v $(foreach corner,$(HANDOFF_CORNERS),fps_engine_$(corner).spef) $(COMMITTED_VIEWS)

.PHONY: handoff handoff-views handoff-manifest views check-views check-views-bad
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	@sh scripts/handoff_manifest.sh $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))

handoff-views: $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS))

# Size and SHA-256 of each hand-off file, for the release notes
handoff-manifest:
	@sh scripts/handoff_manifest.sh $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))

# Copy the built views over the committed ones
views: handoff-views
	@mkdir -p views
	cp $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS)) views/

# Sign-off compares the committed views with these, so it needs them built
signoff: handoff-views

# The footprint check reads the abstract
own-checks own-checks-bad check-footprint: $(HANDOFF_DIR)/fps_engine.lef

# Layout and netlist as the flow wrote them
$(HANDOFF_DIR)/fps_engine.gds: $(SIGNED_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/fps_engine.v: $(SIGNED_NETLIST)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Parasitics by the sign-off command's extraction, one file for every corner
$(HANDOFF_WORK)/parasitics.sha256: $(SIGNED_DEF) flow/parasitics.tcl tools/handoff_tools.mk
$(HANDOFF_SPEF): $(HANDOFF_WORK)/parasitics.sha256
	@mkdir -p $(LOG_DIR)
	@echo "hand-off: parasitics"
	DESIGN_DEF=$(SIGNED_DEF) HANDOFF_SPEF=$@ \
	    $(call run_openroad,flow/parasitics.tcl,$(LOG_DIR)/7_parasitics.log) || { tail -30 $(LOG_DIR)/7_parasitics.log; exit 1; }

$(HANDOFF_DIR)/fps_engine_%.spef: $(HANDOFF_SPEF)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Layout abstract
$(HANDOFF_WORK)/abstract.sha256: $(SIGNED_DEF) flow/abstract.tcl
$(HANDOFF_DIR)/fps_engine.lef: $(HANDOFF_WORK)/abstract.sha256
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	@echo "hand-off: abstract"
	DESIGN_DEF=$(SIGNED_DEF) ABSTRACT_LEF=$@ \
	    $(call run_backend,flow/abstract.tcl,$(LOG_DIR)/7_abstract.log) || { tail -30 $(LOG_DIR)/7_abstract.log; exit 1; }
	@grep "^abstract:" $(LOG_DIR)/7_abstract.log

# Liberty view of each corner, in a session of its own
define timing_view_rule
$(HANDOFF_WORK)/view_$(1).sha256: $(SIGNED_DEF) $(HANDOFF_SPEF) $(FUNC_SDC) $(SDC_HELPER) flow/timing_view.tcl
$(HANDOFF_DIR)/fps_engine_$(1).lib: $(HANDOFF_WORK)/view_$(1).sha256
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@echo "hand-off: timing view at $(1)"
	DESIGN_DEF=$(SIGNED_DEF) DESIGN_SPEF=$(HANDOFF_SPEF) DESIGN_SDC=$(FUNC_SDC) VIEW_CORNER=$(1) VIEW_LIB=$$@ VIEW_WORK_DIR=$(HANDOFF_WORK) \
	    $$(call run_backend,flow/timing_view.tcl,$(LOG_DIR)/7_view_$(1).log) || { tail -30 $(LOG_DIR)/7_view_$(1).log; exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call timing_view_rule,$(corner))))

# Clock arrival that the port budgets count from, one session a mode and corner as at sign-off
define clock_arrival_rule
$(HANDOFF_WORK)/arrival_$(1)_$(2).sha256: $(SIGNED_NETLIST) $(HANDOFF_SPEF) $(SDC_$(1)) $(SDC_HELPER) $(call gate_libs,$(2)) \
    flow/timing_setup.tcl flow/slack_table.tcl flow/clock_arrival.tcl
$(HANDOFF_WORK)/arrival_$(1)_$(2).tsv: $(HANDOFF_WORK)/arrival_$(1)_$(2).sha256
	@echo "hand-off: clock arrival, $(1) mode at $(2)"
	TIMING_CORNER=$(2) ARRIVAL_MODE=$(1) DESIGN_NETLIST=$(SIGNED_NETLIST) DESIGN_SPEF=$(HANDOFF_SPEF) \
	    SEQ_LIB_DIR=$(GATE_LIB_DIR) DESIGN_SDC=$(SDC_$(1)) ARRIVAL_TABLE=$$@ \
	    $$(call run_openroad,flow/clock_arrival.tcl,$(LOG_DIR)/7_arrival_$(1)_$(2).log) || { tail -30 $(LOG_DIR)/7_arrival_$(1)_$(2).log; exit 1; }
	@grep "^clock arrival:" $(LOG_DIR)/7_arrival_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call clock_arrival_rule,$(mode),$(corner)))))

# Constraints of each mode with the arrivals written out
define handoff_sdc_rule
$(HANDOFF_DIR)/fps_engine.$(1).sdc: $(SDC_$(1)) scripts/handoff_sdc.py $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrival_$(1)_$(corner).tsv)
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/handoff_sdc.py --sdc $(SDC_$(1)) --mode $(1) --out $$@ \
	    $(foreach corner,$(HANDOFF_CORNERS),--arrival $(corner)=$(HANDOFF_WORK)/arrival_$(1)_$(corner).tsv)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(mode))))

# Checks of the views
# lef: the abstract against the final layout. read_CORNER: the abstract and the Liberty view in a
# fresh session around a wrapper, and the port slacks through the view under the hand-off
# constraints against those of the block under the committed ones. sdc_MODE_CORNER: the block's
# netlist and parasitics under the hand-off constraints against the committed ones, and against a
# sign-off report where SIGNOFF_REPORT names one.
VIEW_CHECK_DIR = $(HANDOFF_WORK)/checks
SIGNOFF_REPORT ?=
SLACK_TOLERANCE_PS = 0.1
VIEW_TOLERANCE_PS = 8.0
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef

define check_lef
python3 scripts/check_lef.py --lef $(1) --def $(SIGNED_DEF) --tech-lef $(TECH_LEF) --gds $(HANDOFF_DIR)/fps_engine.gds
endef
define check_read
python3 scripts/handoff_wrapper.py $(HANDOFF_DIR)/fps_engine.v $(4)_wrapper.v > /dev/null && \
VIEW_CORNER=$(1) HANDOFF_LEF=$(2) HANDOFF_LIB=$(3) HANDOFF_SDC=$(HANDOFF_DIR)/fps_engine.func.sdc \
    WRAPPER_NETLIST=$(4)_wrapper.v VIEW_TABLE=$(4).tsv \
    $(call run_openroad,scripts/view_read.tcl,$(4).log); status=$$?; grep "^view read:" $(4).log; \
    test $$status -eq 0 && python3 scripts/check_views.py read --log $(4).log --view $(3) \
    --through-view $(4).tsv --block $(HANDOFF_WORK)/arrival_func_$(1).tsv --tolerance $(VIEW_TOLERANCE_PS)
endef
define check_sdc
TIMING_CORNER=$(2) TIMING_MODE=$(1) DESIGN_NETLIST=$(HANDOFF_DIR)/fps_engine.v DESIGN_SPEF=$(HANDOFF_DIR)/fps_engine_$(2).spef \
    SEQ_LIB_DIR=$(GATE_LIB_DIR) HANDOFF_SDC=$(3) TIMING_TABLE=$(4).tsv \
    $(call run_openroad,scripts/handoff_timing.tcl,$(4).log); status=$$?; grep "^handoff timing:" $(4).log; \
    test $$status -eq 0 && python3 scripts/check_views.py sdc --sdc $(3) --handoff $(4).tsv \
    --committed $(HANDOFF_WORK)/arrival_$(1)_$(2).tsv --tolerance $(SLACK_TOLERANCE_PS) \
    $(if $(SIGNOFF_REPORT),--signoff-report $(SIGNOFF_REPORT) --final-def $(SIGNED_DEF))
endef

VIEW_CHECK_NAMES = lef $(foreach corner,$(HANDOFF_CORNERS),read_$(corner)) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),sdc_$(mode)_$(corner)))
view_check_lef = $(call check_lef,$(HANDOFF_DIR)/fps_engine.lef)
$(foreach corner,$(HANDOFF_CORNERS),$(eval view_check_read_$(corner) = $$(call check_read,$(corner),$$(HANDOFF_DIR)/fps_engine.lef,$$(HANDOFF_DIR)/fps_engine_$(corner).lib,$$(VIEW_CHECK_DIR)/read_$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval view_check_sdc_$(mode)_$(corner) = $$(call check_sdc,$(mode),$(corner),$$(HANDOFF_DIR)/fps_engine.$(mode).sdc,$$(VIEW_CHECK_DIR)/sdc_$(mode)_$(corner)))))

# One target a check
VIEW_CHECK_INPUTS = $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrival_$(mode)_$(corner).tsv))
.PHONY: $(addprefix check-view-,$(subst _,-,$(VIEW_CHECK_NAMES)))
$(foreach name,$(VIEW_CHECK_NAMES),$(eval check-view-$(subst _,-,$(name)): $$(VIEW_CHECK_INPUTS) ; @mkdir -p $$(VIEW_CHECK_DIR); $$(view_check_$(name))))

# All checks, one line each and a count
check-views: $(VIEW_CHECK_INPUTS)
	@mkdir -p $(VIEW_CHECK_DIR); passed=0; failed=0; \
	$(foreach name,$(VIEW_CHECK_NAMES),\
	    if ( $(view_check_$(name)) ) > $(VIEW_CHECK_DIR)/$(name).out 2>&1; then verdict=PASS; passed=$$((passed + 1)); \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    figure=$$(grep -h "^FIGURE" $(VIEW_CHECK_DIR)/$(name).out | sed 's/^FIGURE //' | tr '\n' ' '); \
	    printf '%-4s %-14s %s\n' $$verdict $(name) "$$figure"; \
	    if [ $$verdict = FAIL ]; then grep -h "FAIL" $(VIEW_CHECK_DIR)/$(name).out | head -5 | sed 's/^/     /'; fi;) \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each check once on a damaged view, where it must fail
# lef: one pin moved off its track and the M3 obstruction cut to the west half; read: a pin of the
# view renamed; budget: every setup figure of in_valid made 50 ps larger at SS; sdc: the late
# arrival of clk at SS made 30 ps later and the sign-off helper sourced, checked in the functional
# mode at SS.
BAD_VIEW_DIR = $(VIEW_CHECK_DIR)/bad
MOVE_PIN = $$pin = 1 if /^\s*PIN in_valid$$/; $$pin = 0 if /^\s*END in_valid$$/; s/RECT (\S+) (\S+) (\S+) (\S+)/sprintf("RECT %.3f %s %.3f %s", $$1 + 0.012, $$2, $$3 + 0.012, $$4)/e if $$pin;
CUT_M3 = $$m3 = 1 if /^\s*LAYER M3 ;/ && $$obs; $$obs = 1 if /^\s*OBS/; $$m3 = 0 if /^\s*LAYER M4 ;/; s/RECT 0.000 0.000 492.480/RECT 0.000 0.000 246.240/ if $$m3;
RENAME_PIN = s/pin\("out_ready"\)/pin("out_rdy")/;
LATE_SETUP = $$pin = 1 if /pin\("in_valid"\)/; $$pin = 0 if /pin\("out_ready"\)/; $$setup = 1 if $$pin && /timing_type : setup_rising/; $$setup = 0 if /timing_type : hold_rising/; s/(-?\d+\.\d+)/$$1 + 50/ge if $$setup && /^\s*(values\(|")/;
LATE_ARRIVAL = s/^(\s*SS,clk \{\S+) (\S+)\}/sprintf("%s %.3f}", $$1, $$2 + 30)/e;
bad_view_lef = perl -pe '$(MOVE_PIN) $(CUT_M3)' $(HANDOFF_DIR)/fps_engine.lef > $(BAD_VIEW_DIR)/fps_engine.lef; \
    $(call check_lef,$(BAD_VIEW_DIR)/fps_engine.lef)
bad_view_read = perl -pe '$(RENAME_PIN)' $(HANDOFF_DIR)/fps_engine_SS.lib > $(BAD_VIEW_DIR)/renamed_SS.lib; \
    $(call check_read,SS,$(HANDOFF_DIR)/fps_engine.lef,$(BAD_VIEW_DIR)/renamed_SS.lib,$(BAD_VIEW_DIR)/read_renamed)
bad_view_budget = perl -pe '$(LATE_SETUP)' $(HANDOFF_DIR)/fps_engine_SS.lib > $(BAD_VIEW_DIR)/late_SS.lib; \
    $(call check_read,SS,$(HANDOFF_DIR)/fps_engine.lef,$(BAD_VIEW_DIR)/late_SS.lib,$(BAD_VIEW_DIR)/read_late)
bad_view_sdc = { perl -pe '$(LATE_ARRIVAL)' $(HANDOFF_DIR)/fps_engine.func.sdc; echo "source $(SDC_HELPER)"; } > $(BAD_VIEW_DIR)/fps_engine.func.sdc; \
    $(call check_sdc,func,SS,$(BAD_VIEW_DIR)/fps_engine.func.sdc,$(BAD_VIEW_DIR)/sdc_func_SS)
BAD_VIEW_NAMES = lef read budget sdc

check-views-bad: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) $(HANDOFF_WORK)/arrival_func_SS.tsv
	@mkdir -p $(BAD_VIEW_DIR); missed=0; \
	$(foreach name,$(BAD_VIEW_NAMES),\
	    if ( $(bad_view_$(name)) ) > $(BAD_VIEW_DIR)/$(name).out 2>&1; then missed=$$((missed + 1)); \
	        echo "MISS $(name): passed a damaged view"; \
	    else echo "OK   $(name): failed on its damaged view"; grep -h "FAIL" $(BAD_VIEW_DIR)/$(name).out | head -3 | sed 's/^/     /'; fi;) \
	test $$missed -eq 0
