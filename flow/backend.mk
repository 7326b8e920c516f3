# Back-end stages of fps_engine
# Included by the top Makefile after its own variables and stamp rule; alone it runs as
# make -f Makefile -f flow/backend.mk TARGET.

include tools/backend_tools.mk

PLACED_DB = $(LAYOUT_DIR)/3_place.odb
CTS_DB = $(LAYOUT_DIR)/4_cts.odb
GRT_DB = $(LAYOUT_DIR)/5_1_grt.odb
ROUTE_DB = $(LAYOUT_DIR)/5_2_route.odb
ECO_DB = $(LAYOUT_DIR)/5_6_eco.odb
RECOVER_DB = $(LAYOUT_DIR)/5_7_recover.odb
FINAL_DB = $(LAYOUT_DIR)/6_final.odb
FINAL_DEF = $(LAYOUT_DIR)/6_final.def
FINAL_GDS = $(LAYOUT_DIR)/6_final.gds
FINAL_NETLIST = $(LAYOUT_DIR)/6_final.v
FINAL_SPEF = $(LAYOUT_DIR)/6_final.signoff.spef
VIEWS_DIR = $(LAYOUT_DIR)/views
CHAIN_MAP = $(LAYOUT_DIR)/scan_chains.txt
REPORT_DIR = $(LAYOUT_DIR)/reports

.PHONY: cts groute droute eco finish route-image

# Sign-off's extraction of a routed stage's DEF
# Every routed stage times these wires, because the router's own extraction reads 8.4% more
# capacitance over the block (*Extraction correlation of release 1.3*).
%.signoff.spef: %.odb flow/parasitics.tcl
	@echo "layout: sign-off's parasitics of $(notdir $*)"
	DESIGN_DEF=$*.def HANDOFF_SPEF=$@ \
	    $(call run_openroad,flow/parasitics.tcl,$(LOG_DIR)/$(notdir $*)_parasitics.log) || { tail -30 $(LOG_DIR)/$(notdir $*)_parasitics.log; exit 1; }

# Make would delete these as intermediate files, and the later stages and the views read them
.PRECIOUS: %.signoff.spef %.timing

# Timing of a routed stage on those wires
%.timing: %.odb %.signoff.spef $(FUNC_SDC) flow/setup.tcl flow/stage_timing.tcl
	DESIGN_DB=$< DESIGN_SDC=$(FUNC_SDC) DESIGN_SPEF=$*.signoff.spef STAGE_NAME=$(notdir $*) STAGE_TIMING=$@ \
	    $(call run_backend,flow/stage_timing.tcl,$(LOG_DIR)/$(notdir $*)_timing.log) || { tail -30 $(LOG_DIR)/$(notdir $*)_timing.log; exit 1; }
	@cat $@

# Gate of a routed stage
# A router DRC violation or negative setup or hold at either corner fails the stage, unless
# signoff/pending lists the item with its figure under the key that the gate prints.
flow_gate = python3 scripts/flow_gate.py --stage $(1) --timing $(2) --drc $(3) --pending $(4)

# Clock trees, then timing repair on the built trees
cts: $(CTS_DB)

$(LAYOUT_DIR)/4_cts.sha256: $(PLACED_DB) $(FUNC_SDC) flow/setup.tcl flow/clock_tree.tcl flow/scan_enable.tcl
$(CTS_DB): $(LAYOUT_DIR)/4_cts.sha256
	@echo "layout: clock trees"
	DESIGN_DB=$(PLACED_DB) DESIGN_SDC=$(FUNC_SDC) STAGE_DB=$@ STAGE_DEF=$(LAYOUT_DIR)/4_cts.def \
	    $(call run_backend,flow/clock_tree.tcl,$(LOG_DIR)/4_cts.log) || { tail -30 $(LOG_DIR)/4_cts.log; exit 1; }
	@grep -E "^(worst slack|tns)|stage run time" $(LOG_DIR)/4_cts.log

# Global routing with repair on the routes
groute: $(GRT_DB)

$(LAYOUT_DIR)/5_1_grt.sha256: $(CTS_DB) $(FUNC_SDC) flow/setup.tcl flow/global_route.tcl $(GLOBAL_ROUTE_HOOKS)
$(GRT_DB): $(LAYOUT_DIR)/5_1_grt.sha256
	@echo "layout: global routing"
	DESIGN_DB=$(CTS_DB) DESIGN_SDC=$(FUNC_SDC) STAGE_DB=$@ STAGE_DEF=$(LAYOUT_DIR)/5_1_grt.def \
	    $(call run_backend,flow/global_route.tcl,$(LOG_DIR)/5_1_grt.log) || { tail -30 $(LOG_DIR)/5_1_grt.log; exit 1; }
	@grep -E "^(worst slack|tns)|overflow|stage run time" $(LOG_DIR)/5_1_grt.log | tail -8

# Detailed routing and fill
$(LAYOUT_DIR)/5_2_route.sha256: $(GRT_DB) $(FUNC_SDC) flow/setup.tcl flow/detailed_route.tcl
$(ROUTE_DB): $(LAYOUT_DIR)/5_2_route.sha256
	@echo "layout: detailed routing"
	DESIGN_DB=$(GRT_DB) DESIGN_SDC=$(FUNC_SDC) STAGE_DB=$@ STAGE_DEF=$(LAYOUT_DIR)/5_2_route.def ROUTE_ANYWAY=$(ROUTE_ANYWAY) \
	    $(call run_backend,flow/detailed_route.tcl,$(LOG_DIR)/5_2_route.log) || { tail -30 $(LOG_DIR)/5_2_route.log; exit 1; }
	@grep -E "route: |stage run time" $(LOG_DIR)/5_2_route.log | tail -6

# Clock balance, timing and hold repair on the routed design, in four passes
# Each pass sees the wires that the one before it routed, as sign-off extracts them.
eco: $(ECO_DB)

# First pass: clock balance and functional repair
# The balance moves the taps and sizes the gated drivers, so it runs ahead of the shift pass,
# which must see the final tree (on flow run F12 a ring-to-core path left at +16.3 ps of shift
# hold at FF read -1.9 ps at sign-off after a later pass moved the taps).
$(LAYOUT_DIR)/5_3_eco.sha256: $(ROUTE_DB) $(LAYOUT_DIR)/5_2_route.signoff.spef $(FUNC_SDC) flow/setup.tcl flow/eco_fix.tcl \
    flow/repair_audit.tcl $(ROUTED_REPAIR_HOOKS)
$(LAYOUT_DIR)/5_3_eco.odb: $(LAYOUT_DIR)/5_3_eco.sha256
	@echo "layout: routed repair, clock balance and first functional pass"
	DESIGN_DB=$(ROUTE_DB) DESIGN_SDC=$(FUNC_SDC) DESIGN_SPEF=$(LAYOUT_DIR)/5_2_route.signoff.spef BALANCE_CLOCKS=1 \
	    STAGE_DB=$@ STAGE_DEF=$(LAYOUT_DIR)/5_3_eco.def \
	    $(call run_backend,flow/eco_fix.tcl,$(LOG_DIR)/5_3_eco.log) || { tail -30 $(LOG_DIR)/5_3_eco.log; exit 1; }
	@grep -E "eco: |stage run time" $(LOG_DIR)/5_3_eco.log | tail -8

# Second pass: the taps trimmed on the first pass's wires, and functional repair
$(LAYOUT_DIR)/5_4_eco.sha256: $(LAYOUT_DIR)/5_3_eco.odb $(LAYOUT_DIR)/5_3_eco.signoff.spef $(FUNC_SDC) flow/setup.tcl flow/eco_fix.tcl \
    flow/repair_audit.tcl $(ROUTED_REPAIR_HOOKS)
$(LAYOUT_DIR)/5_4_eco.odb: $(LAYOUT_DIR)/5_4_eco.sha256
	@echo "layout: routed repair, clock trim and second functional pass"
	DESIGN_DB=$(LAYOUT_DIR)/5_3_eco.odb DESIGN_SDC=$(FUNC_SDC) DESIGN_SPEF=$(LAYOUT_DIR)/5_3_eco.signoff.spef BALANCE_CLOCKS=trim \
	    STAGE_DB=$@ STAGE_DEF=$(LAYOUT_DIR)/5_4_eco.def \
	    $(call run_backend,flow/eco_fix.tcl,$(LOG_DIR)/5_4_eco.log) || { tail -30 $(LOG_DIR)/5_4_eco.log; exit 1; }
	@grep -E "eco: |stage run time" $(LOG_DIR)/5_4_eco.log | tail -8

# Third pass under the shift constraints
# The functional constraints leave out hold between the two clocks, which are unrelated there,
# and from the reset pins. In shift both clocks run in phase from the tester and the reset pins
# reach the logic, so those paths get their hold repair in a pass of their own, on the balanced
# tree. The functional pass after it sees and mends what its wires cost functional setup, and
# leaves the tree as it is.
$(LAYOUT_DIR)/5_5_eco.sha256: $(LAYOUT_DIR)/5_4_eco.odb $(LAYOUT_DIR)/5_4_eco.signoff.spef $(SHIFT_SDC) flow/setup.tcl flow/eco_fix.tcl \
    flow/repair_audit.tcl $(ROUTED_REPAIR_HOOKS)
$(LAYOUT_DIR)/5_5_eco.odb: $(LAYOUT_DIR)/5_5_eco.sha256
	@echo "layout: routed repair, shift hold"
	DESIGN_DB=$(LAYOUT_DIR)/5_4_eco.odb DESIGN_SDC=$(SHIFT_SDC) DESIGN_SPEF=$(LAYOUT_DIR)/5_4_eco.signoff.spef SHIFT_PASS=1 \
	    STAGE_DB=$@ STAGE_DEF=$(LAYOUT_DIR)/5_5_eco.def \
	    $(call run_backend,flow/eco_fix.tcl,$(LOG_DIR)/5_5_eco.log) || { tail -30 $(LOG_DIR)/5_5_eco.log; exit 1; }
	@grep -E "eco: |stage run time" $(LOG_DIR)/5_5_eco.log | tail -8

# Last functional pass, with the decap, again while sign-off's extraction of its result shows a violation
# The pass's route can leave a net that it took up worse than its repair saw: on flow run F74 a
# rerouted scan input net left 341 ps of slew at SS against the limit of 320 ps and took a lane path
# to -6.2 ps. Each round extracts the pass's DEF, and a failing check (flow/routed_check.tcl: setup
# or hold under 0, or a slew or capacitance violation) runs the pass again on those wires, up to
# three more times. The round that passes its check gives the stage's files, and the stage fails
# when the last round fails it.
LAST_PASS_ROUNDS = 4
last_pass_verdict = grep -q "^check: PASS" "$(1)" || \
    { echo "layout: last functional pass: FAIL, its last round still fails the check ($(1))"; exit 1; }
$(LAYOUT_DIR)/5_6_eco.sha256: $(LAYOUT_DIR)/5_5_eco.odb $(LAYOUT_DIR)/5_5_eco.signoff.spef $(FUNC_SDC) flow/setup.tcl flow/eco_fix.tcl \
    flow/decap.tcl flow/repair_audit.tcl flow/parasitics.tcl flow/routed_check.tcl $(ROUTED_REPAIR_HOOKS)
$(ECO_DB): $(LAYOUT_DIR)/5_6_eco.sha256
	@echo "layout: routed repair, last functional pass"
	@rm -f $(LAYOUT_DIR)/5_6_eco_*.odb $(LAYOUT_DIR)/5_6_eco_*.def $(LAYOUT_DIR)/5_6_eco_*.spef $(REPORT_DIR)/repair_audit_5_6_eco*.txt \
	    $(REPORT_DIR)/5_6_eco*_drc.rpt
	@start_db=$(LAYOUT_DIR)/5_5_eco.odb; start_spef=$(LAYOUT_DIR)/5_5_eco.signoff.spef; check_log=; \
	for round in $$(seq 1 $(LAST_PASS_ROUNDS)); do \
	    stage=$(LAYOUT_DIR)/5_6_eco_$$round; \
	    echo "layout: last functional pass, round $$round"; \
	    DESIGN_DB=$$start_db DESIGN_SDC=$(FUNC_SDC) DESIGN_SPEF=$$start_spef DECAP_PASS=1 STAGE_DB=$$stage.odb STAGE_DEF=$$stage.def \
	        $(call run_backend,flow/eco_fix.tcl,$(LOG_DIR)/5_6_eco_$$round.log) || { tail -30 $(LOG_DIR)/5_6_eco_$$round.log; exit 1; }; \
	    grep -E "eco: |stage run time" $(LOG_DIR)/5_6_eco_$$round.log | tail -6; \
	    DESIGN_DEF=$$stage.def HANDOFF_SPEF=$$stage.signoff.spef \
	        $(call run_openroad,flow/parasitics.tcl,$(LOG_DIR)/5_6_eco_$${round}_parasitics.log) || \
	        { tail -30 $(LOG_DIR)/5_6_eco_$${round}_parasitics.log; exit 1; }; \
	    check_log=$(LOG_DIR)/5_6_eco_$${round}_check.log; \
	    DESIGN_DB=$$stage.odb DESIGN_SDC=$(FUNC_SDC) DESIGN_SPEF=$$stage.signoff.spef \
	        $(call run_backend,flow/routed_check.tcl,$$check_log); \
	    grep -E "^check: " $$check_log; \
	    if grep -q "^check: PASS" $$check_log; then break; fi; \
	    start_db=$$stage.odb; start_spef=$$stage.signoff.spef; \
	done; \
	$(call last_pass_verdict,$$check_log); \
	cp $$stage.def $(LAYOUT_DIR)/5_6_eco.def && cp $$stage.odb $@ && cp $$stage.signoff.spef $(LAYOUT_DIR)/5_6_eco.signoff.spef && \
	cp $(REPORT_DIR)/$$(basename $$stage)_drc.rpt $(REPORT_DIR)/5_6_eco_drc.rpt

# Detailed routing with its routed repair passes, and the gate on their result
# The route alone is not gated, because it leaves the setup that the passes repair (-17.8 ps at SS
# on flow run F76).
droute: $(ECO_DB) $(LAYOUT_DIR)/5_6_eco.timing
	@$(call flow_gate,5_6_eco,$(LAYOUT_DIR)/5_6_eco.timing,$(REPORT_DIR)/5_6_eco_drc.rpt,signoff/pending)

# Skew of the routed tree at every corner, after the last pass that can change it
# The balance judges each resize before its pass routes the changes again, so the routed tree
# is read once more here, on sign-off's extraction, and the flow stops above the block's 50 ps.
ROUTED_SKEW = $(LAYOUT_DIR)/5_6_eco.skew
$(ROUTED_SKEW): $(ECO_DB) $(LAYOUT_DIR)/5_6_eco.signoff.spef $(FUNC_SDC) scripts/clock_skew.tcl
	@rm -f $@.new
	@for corner in $(CHECK_CORNERS); do \
	    ( CHECK_DEF=$(LAYOUT_DIR)/5_6_eco.def CHECK_SPEF=$(LAYOUT_DIR)/5_6_eco.signoff.spef CHECK_SDC=$(FUNC_SDC) CHECK_CORNER=$$corner \
	        SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) $(call run_check_script,scripts/clock_skew.tcl,$(LOG_DIR)/5_6_skew_$$corner.log) ) \
	        > $(LOG_DIR)/5_6_skew_$$corner.out || { cat $(LOG_DIR)/5_6_skew_$$corner.out; exit 1; }; \
	    grep -h "^FIGURE\|PASS" $(LOG_DIR)/5_6_skew_$$corner.out >> $@.new; \
	done
	@mv $@.new $@
	@cat $@

# Sequential libraries whose clock gates pass the clock whatever the enable
# The kit's clock gate arcs carry a condition under which OpenSTA passes no edge once scan_en holds
# the test enable at 1. Shift mode would then leave every register behind a gate untimed and move
# the mean clock arrival away from the one that sign-off measures, so the copies drop the condition.
GATE_LIB_DIR = $(LAYOUT_DIR)/lib
gate_libs = $(foreach vt,LVT RVT SLVT,$(GATE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
UNCONDITIONAL_GATES = $$arc = 1 if /^\s*timing_type : combinational/; $$arc = 0 if /[{}]/; \
    print unless $$arc && /^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";/;
$(GATE_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(GATE_LIB_DIR)
	perl -ne '$(UNCONDITIONAL_GATES)' $< > $@
	@test $$(($$(wc -l < $<) - $$(wc -l < $@))) -gt 0 || { echo "$@: no clock gate arc condition found"; exit 1; }

# Leakage recovery: SLVT cells back to LVT where every path keeps its slack
# The repairs use SLVT where LVT cannot meet a margin, but the margin of a path moves as later
# repairs and routes change the paths around it. Each timing session holds every swapped cell's
# worst path at its slack as routed or at the floor, whichever is less, at SS, and every other
# cell within the tolerance. The router's timer and sign-off's read some paths apart, so the list
# passes each mode in both, and a last pass of the router's must keep every cell. Registers and
# the clock network keep their masters, so the tree stays as the skew check read it.
RECOVER_DIR = $(LAYOUT_DIR)/recover
RECOVER_FLOOR_PS = 40
RECOVER_TOLERANCE_PS = 0.25
# Paths under this setup slack at SS take SLVT first, where hold at FF keeps its routed margin. It is
# the recovery's floor, so that the recovery keeps what this step gives.
RECOVER_SETUP_TARGET_PS = 40
RECOVER_HOLD_FLOOR_PS = 9
recover_session = TIMING_CORNER=SS DESIGN_NETLIST=$(RECOVER_DIR)/5_6_eco.v DESIGN_SPEF=$(LAYOUT_DIR)/5_6_eco.signoff.spef \
    SEQ_LIB_DIR=$(GATE_LIB_DIR) DESIGN_SDC=$(MODE_SDC_$(2)) CANDIDATES=$(3) DONT_TOUCH=$(RECOVER_DIR)/dont_touch.txt SELECTION=$(4) \
    SELECTION_FLOOR_PS=$(RECOVER_FLOOR_PS) SELECTION_TOLERANCE_PS=$(RECOVER_TOLERANCE_PS) \
    $(call $(1),flow/recover_select.tcl,$(basename $(4)).log) || { tail -30 $(basename $(4)).log; exit 1; }; \
    grep -E "^select: [^_]" $(basename $(4)).log | tail -3

$(LAYOUT_DIR)/5_7_recover.sha256: $(ECO_DB) $(ROUTED_SKEW) $(LAYOUT_DIR)/5_6_eco.signoff.spef $(call gate_libs,SS) $(FUNC_SDC) $(SHIFT_SDC) \
    flow/setup.tcl flow/timing_setup.tcl flow/slack_table.tcl flow/recover_start.tcl flow/recover_select.tcl flow/recover.tcl
$(LAYOUT_DIR)/5_7_recover.sha256: private STAMP_WORDS = $(RECOVER_SETUP_TARGET_PS) $(RECOVER_HOLD_FLOOR_PS) $(RECOVER_FLOOR_PS) \
    $(RECOVER_TOLERANCE_PS)
$(RECOVER_DB): $(LAYOUT_DIR)/5_7_recover.sha256
	@echo "layout: leakage recovery"
	@rm -rf $(RECOVER_DIR); mkdir -p $(RECOVER_DIR)
	DESIGN_DB=$(ECO_DB) DESIGN_SDC=$(FUNC_SDC) DESIGN_SPEF=$(LAYOUT_DIR)/5_6_eco.signoff.spef RECOVER_DB=$(RECOVER_DIR)/5_6_slvt.odb \
	    RECOVER_SETUP_TARGET_PS=$(RECOVER_SETUP_TARGET_PS) RECOVER_HOLD_FLOOR_PS=$(RECOVER_HOLD_FLOOR_PS) \
	    RECOVER_NETLIST=$(RECOVER_DIR)/5_6_eco.v DONT_TOUCH_LIST=$(RECOVER_DIR)/dont_touch.txt \
	    $(call run_backend,flow/recover_start.tcl,$(RECOVER_DIR)/start.log) || { tail -30 $(RECOVER_DIR)/start.log; exit 1; }
	@grep -E "^recover: " $(RECOVER_DIR)/start.log
	$(call recover_session,run_backend,func,every,$(RECOVER_DIR)/1_func_router.txt)
	$(call recover_session,run_backend,shift,$(RECOVER_DIR)/1_func_router.txt,$(RECOVER_DIR)/2_shift_router.txt)
	$(call recover_session,run_openroad,func,$(RECOVER_DIR)/2_shift_router.txt,$(RECOVER_DIR)/3_func_signoff.txt)
	$(call recover_session,run_openroad,shift,$(RECOVER_DIR)/3_func_signoff.txt,$(RECOVER_DIR)/4_shift_signoff.txt)
	$(call recover_session,run_backend,func,$(RECOVER_DIR)/4_shift_signoff.txt,$(RECOVER_DIR)/5_func_router.txt)
	@cmp -s $(RECOVER_DIR)/4_shift_signoff.txt $(RECOVER_DIR)/5_func_router.txt || \
	    { echo "recover: FAIL, the last pass put cells back"; exit 1; }
	DESIGN_DB=$(RECOVER_DIR)/5_6_slvt.odb DESIGN_SDC=$(FUNC_SDC) RECOVER_CELLS=$(RECOVER_DIR)/5_func_router.txt STAGE_DB=$@ \
	    STAGE_DEF=$(LAYOUT_DIR)/5_7_recover.def \
	    $(call run_backend,flow/recover.tcl,$(LOG_DIR)/5_7_recover.log) || { tail -30 $(LOG_DIR)/5_7_recover.log; exit 1; }
	@grep -E "^recover: |stage run time" $(LOG_DIR)/5_7_recover.log

# Final database, netlist, parasitics, GDS and hand-off views
finish: $(FINAL_GDS) $(LAYOUT_DIR)/6_final.timing timing-views
	@$(call flow_gate,6_final,$(LAYOUT_DIR)/6_final.timing,$(REPORT_DIR)/5_6_eco_drc.rpt,signoff/pending)

$(LAYOUT_DIR)/6_final.sha256: $(RECOVER_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/setup.tcl flow/finish.tcl
$(FINAL_DB): $(LAYOUT_DIR)/6_final.sha256
	@echo "layout: final database and views"
	@mkdir -p $(VIEWS_DIR)
	DESIGN_DB=$(RECOVER_DB) DESIGN_SDC=$(FUNC_SDC) STAGE_DB=$@ STAGE_DEF=$(FINAL_DEF) \
	    FINAL_NETLIST=$(FINAL_NETLIST) VIEWS_DIR=$(VIEWS_DIR) \
	    $(call run_backend,flow/finish.tcl,$(LOG_DIR)/6_final.log) || { tail -30 $(LOG_DIR)/6_final.log; exit 1; }
	@grep -E "finish: |stage run time" $(LOG_DIR)/6_final.log | tail -8

$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_DB)

# Liberty view of the block, one session a corner, from constraints without the driving cells
# A session with several corners loaded gives the fast view the slow clock-to-output.
.PHONY: timing-views
timing-views: $(foreach corner,SS TT FF,$(VIEWS_DIR)/fps_engine_$(corner).lib)

$(VIEWS_DIR)/fps_engine_%.lib: $(FINAL_DB) $(FINAL_SPEF) flow/timing_view.tcl
	DESIGN_DEF=$(FINAL_DEF) DESIGN_SPEF=$(FINAL_SPEF) DESIGN_SDC=$(FUNC_SDC) VIEW_CORNER=$* VIEW_LIB=$@ \
	    $(call run_backend,flow/timing_view.tcl,$(LOG_DIR)/6_view_$*.log) || { tail -30 $(LOG_DIR)/6_view_$*.log; exit 1; }

# GDS: the routed DEF streamed with the cells' layouts and the platform's layer map
# The technology file names its LEF relative to the DEF's folder, so a run-time copy of the
# platform's LEF and layer files is laid out beside the DEF.
# $(call stream_gds,folder of the DEF,DEF,GDS,log)
define stream_gds
@mkdir -p $(1)/platforms/asap7/lef $(1)/platforms/asap7/KLayout
cp $(LEF_FILES) $(1)/platforms/asap7/lef/
cp $(PLATFORM_DIR)/KLayout/asap7.lyt $(PLATFORM_DIR)/KLayout/asap7.lyp $(1)/platforms/asap7/KLayout/
STREAM_DEF=$(2) STREAM_GDS=$(3) STREAM_TECH=$(1)/platforms/asap7/KLayout/asap7.lyt \
    STREAM_CELLS="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
    $(call run_stream,scripts/def_to_gds.py,$(4)) || { tail -30 $(4); exit 1; }
@tail -3 $(4)
endef
$(FINAL_GDS): $(FINAL_DB) scripts/def_to_gds.py
	$(call stream_gds,$(LAYOUT_DIR),$(FINAL_DEF),$@,$(LOG_DIR)/6_gds.log)

# Picture of the routed layout
route-image: $(LAYOUT_DIR)/route.png

$(LAYOUT_DIR)/route.png: $(FINAL_DEF)
	@{ $(foreach lef,$(LEF_FILES),echo "read_lef $(lef)";) \
	   echo "read_def $(FINAL_DEF)"; \
	   echo "save_image -width 3000 $@"; } > $(LAYOUT_DIR)/route_image.tcl
	$(call run_picture,$(LAYOUT_DIR)/route_image.tcl,$(LOG_DIR)/route_image.log)

# Checks of the project's own targets
# Each prints its figure and fails on a miss; own-checks runs them all and counts.
CHECK_DIR = $(SIGNED_DIR)/checks
CELL_MODELS = $(CHECK_DIR)/cells.v
MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS = $(wildcard sim/*.sv)
LAYOUT_LEFS = $(addprefix --lef ,$(LEF_FILES))
CHECK_CORNERS = SS TT FF
CHECK_MODES = func shift
MODE_SDC_func = $(FUNC_SDC)
MODE_SDC_shift = $(SHIFT_SDC)
# Skew is held to 50 ps, inside the specification's 60 ps, to keep margin for later changes
SKEW_LIMIT_PS = 50

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(CHECK_DIR)
	python3 scripts/cell_models.py $@ $(wildcard $(MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v) $(MODEL_DIR)/empty.v

# Commands of the checks, one a name
define check_skew
CHECK_DEF=$(2) CHECK_SPEF=$(3) CHECK_SDC=$(FUNC_SDC) CHECK_CORNER=$(1) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) \
    $(call run_check_script,scripts/clock_skew.tcl,$(CHECK_DIR)/skew_$(1).log)
endef
# Clock slew reads the sign-off run's parasitics of its corner, because the flow's own extraction
# reads less slew on long clock wires (26 ps less on the worst pin of flow run F9).
define check_clock_slew
CHECK_DEF=$(3) CHECK_SPEF=$(SIGNOFF_RUN_DIR)/parasitics/$(1).spef CHECK_SDC=$(4) CHECK_CORNER=$(1) CHECK_MODE=$(2) \
    $(call run_check_script,scripts/clock_slew.tcl,$(CHECK_DIR)/clock_slew_$(2)_$(1).log)
endef
check_utilization = python3 scripts/layout_figures.py utilization --def $(1) --netlist $(2) $(LAYOUT_LEFS)
# The SLVT share is held to 6%, a target of the release (the specification allows 35%)
SLVT_LIMIT_PCT = 6
check_slvt = python3 scripts/layout_figures.py slvt --def $(1) --limit $(SLVT_LIMIT_PCT) $(LAYOUT_LEFS)
check_outline = python3 scripts/layout_figures.py outline --def $(1) $(LAYOUT_LEFS)
check_decap = python3 scripts/layout_figures.py decap --def $(1) $(LAYOUT_LEFS)
check_chains = python3 scripts/scan_chains.py --def $(1) --map $(2) --testbench-include $(CHECK_DIR)/scan_chains.svh
check_footprint = python3 scripts/check_footprint.py --footprint flow/footprint.txt --lef $(1) --def $(2)
check_spares = python3 scripts/spare_cells.py --def $(1) $(LAYOUT_LEFS) --list $(2)
check_repair = python3 scripts/repair_audit.py --reports $(1) --list $(2)
# Path classes in the router's timer and in sign-off's, which read some paths apart; each must
# keep its floor. Release 1.4 keeps each class within 5 ps of release 1.3.1's by the stricter
# reading (broadcast +30.7, stall +45.0, macro read +31.7, argmax +27.1, input ports +18.4,
# output ports +83.2 ps).
PATH_FLOORS_PS = broadcast=25.7 stall=40.0 macro_read=26.7 argmax=22.1 input_port=13.4 output_port=78.2
define check_paths
( CHECK_DEF=$(1) CHECK_SPEF=$(2) CHECK_SDC=$(FUNC_SDC) PATH_FLOORS_PS="$(3)" \
    $(call run_check_script,scripts/path_slack.tcl,$(CHECK_DIR)/paths.log) ) && \
( CHECK_DEF=$(1) CHECK_SPEF=$(2) CHECK_SDC=$(FUNC_SDC) PATH_FLOORS_PS="$(3)" PATH_FIGURE_PREFIX=signoff_timer_ \
    $(call run_signoff_timer_script,scripts/path_slack.tcl,$(CHECK_DIR)/paths_signoff_timer.log) )
endef
define check_scan_shift
{ echo "+incdir+$(1)"; echo "$(CELL_MODELS)"; for file in $(MACRO_MODELS) $(SIGNED_NETLIST) tests/scan/scan_tb.sv; do echo $$file; done; } \
    > $(CHECK_DIR)/scan_shift.f; \
    $(call run_gate_sim,$(CHECK_DIR)/scan_shift.f,scan_tb,$(CHECK_DIR)/scan_shift.log); status=$$?; \
    grep -E "scan shift|^FIGURE" $(CHECK_DIR)/scan_shift.log; exit $$status
endef
define check_reset_x
{ echo "$(CELL_MODELS)"; for file in $(RTL_FILES) $(MACRO_MODELS) tests/reset_x/reset_x_tb.sv; do echo $$file; done; } \
    > $(CHECK_DIR)/reset_x.f; \
    $(call run_four_state,$(CHECK_DIR)/reset_x.f,reset_x_tb $(1),$(CHECK_DIR)/reset_x.log); status=$$?; \
    grep -E "reset x|^FIGURE" $(CHECK_DIR)/reset_x.log; exit $$status
endef

CHECK_NAMES = $(foreach corner,$(CHECK_CORNERS),skew_$(corner)) utilization slvt outline footprint decap chains spares repair paths \
    $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),clock_slew_$(mode)_$(corner))) scan_shift reset_x
# Skew reads the sign-off run's parasitics too, so that the figure and the timing agree
$(foreach corner,$(CHECK_CORNERS),$(eval check_command_skew_$(corner) = \
    test -s $(SIGNOFF_RUN_DIR)/parasitics/$(corner).spef || \
    { echo "clock skew: FAIL, no sign-off parasitics for $(corner)"; exit 1; }; \
    $$(call check_skew,$(corner),$$(SIGNED_DEF),$(SIGNOFF_RUN_DIR)/parasitics/$(corner).spef)))
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
    $(eval check_command_clock_slew_$(mode)_$(corner) = $$(call check_clock_slew,$(corner),$(mode),$$(SIGNED_DEF),$$(MODE_SDC_$(mode))))))
check_command_utilization = $(call check_utilization,$(SIGNED_DEF),$(NETLIST))
check_command_slvt = $(call check_slvt,$(SIGNED_DEF))
check_command_outline = $(call check_outline,$(SIGNED_DEF))
check_command_footprint = $(call check_footprint,$(HANDOFF_DIR)/fps_engine.lef,$(SIGNED_DEF))
check_command_decap = $(call check_decap,$(SIGNED_DEF))
check_command_chains = $(call check_chains,$(SIGNED_DEF),$(CHAIN_MAP))
check_command_spares = $(call check_spares,$(SIGNED_DEF),$(CHECK_DIR)/spare_reach.txt)
check_command_repair = $(call check_repair,$(REPORT_DIR),$(CHECK_DIR)/repair_met.txt)
# Broadcast and stall slack on the sign-off run's slow-corner parasitics
SIGNOFF_SS_SPEF = $(SIGNOFF_RUN_DIR)/parasitics/SS.spef
check_command_paths = test -s $(SIGNOFF_SS_SPEF) || { echo "path slack: FAIL, no sign-off parasitics at $(SIGNOFF_SS_SPEF)"; exit 1; }; \
    $(call check_paths,$(SIGNED_DEF),$(SIGNOFF_SS_SPEF),$(PATH_FLOORS_PS))
check_command_scan_shift = $(call check_chains,$(SIGNED_DEF),$(CHAIN_MAP)) > /dev/null; $(call check_scan_shift,$(CHECK_DIR))
check_command_reset_x = $(call check_reset_x,)

# One target a check
.PHONY: own-checks own-checks-bad $(addprefix check-,$(subst _,-,$(CHECK_NAMES)))
$(foreach name,$(CHECK_NAMES),$(eval check-$(subst _,-,$(name)): $$(SIGNED_DB) $$(CELL_MODELS) ; @$$(check_command_$(name))))

# All checks, one line each and a count
own-checks: $(SIGNED_DB) $(CELL_MODELS)
	@passed=0; failed=0; \
	$(foreach name,$(CHECK_NAMES),\
	    if ( $(check_command_$(name)) ) > $(CHECK_DIR)/$(name).out 2>&1; then verdict=PASS; passed=$$((passed + 1)); \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    figure=$$(grep -h "^FIGURE" $(CHECK_DIR)/$(name).out | sed 's/^FIGURE //' | tr '\n' ' '); \
	    printf '%-4s %-14s %s\n' $$verdict $(name) "$$figure";) \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each check once on a bad input, where it must fail
# skew and paths: the placed design, which has no clock tree; paths_floor: a broadcast floor of
# 100 ps; utilization: the final netlist in place of the synthesized one; slvt: every RVT cell
# turned SLVT; outline: the die made twice as tall; footprint: out_ready moved one track east in a
# copy of the abstract; decap: the final DEF without its decap cells; chains: two flops swapped in
# the chain map; spares: the last cluster taken out of the inventory by a new name, one flop of
# the first cluster likewise, and the cluster in a pin channel taken out with the last cluster
# renumbered into its place, which must fail on a channel register beyond reach; clock slew: a
# limit of 1 ps, and the shift constraints without their limit; scan shift: the polarity of
# chain 0 inverted; reset: a run with both resets held high; repair: a change of the first routed
# pass given 500 ps of setup and hold slack, and the audit of the shift pass left out; flow gate:
# the final DRC report with one violation more, the final timing with setup at SS and hold at FF
# made negative, a negative setup that signoff/pending lists with another figure, and the timing cut
# to one corner; last pass: the routed check of the final database at a 600 ps core period.
BAD_DIR = $(CHECK_DIR)/bad
BAD_DEF = $(LAYOUT_DIR)/3_place.def
bad_command_skew = $(call check_skew,SS,$(BAD_DEF),)
bad_command_paths = $(call check_paths,$(BAD_DEF),,)
bad_command_paths_floor = $(call check_paths,$(SIGNED_DEF),$(SIGNOFF_SS_SPEF),broadcast=100)
bad_command_utilization = $(call check_utilization,$(SIGNED_DEF),$(SIGNED_NETLIST))
bad_command_slvt = sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(SIGNED_DEF) > $(BAD_DIR)/slvt.def; $(call check_slvt,$(BAD_DIR)/slvt.def)
bad_command_outline = awk '/^DIEAREA/ { $$8 = 2 * $$8 } { print }' $(SIGNED_DEF) > $(BAD_DIR)/outline.def; \
    $(call check_outline,$(BAD_DIR)/outline.def)
MOVE_OUT_READY = $$pin = 1 if /^\s*PIN out_ready$$/; $$pin = 0 if /^\s*END out_ready$$/; s/RECT (\S+) (\S+) (\S+) (\S+)/sprintf("RECT %.3f %s %.3f %s", $$1 + 0.048, $$2, $$3 + 0.048, $$4)/e if $$pin;
bad_command_footprint = perl -pe '$(MOVE_OUT_READY)' $(HANDOFF_DIR)/fps_engine.lef > $(BAD_DIR)/fps_engine.lef; \
    $(call check_footprint,$(BAD_DIR)/fps_engine.lef,$(SIGNED_DEF))
bad_command_decap = grep -v -E ' DECAPx[0-9]+_ASAP7_75t_' $(SIGNED_DEF) > $(BAD_DIR)/decap.def; $(call check_decap,$(BAD_DIR)/decap.def)
bad_command_chains = awk '$$1 == 5 && $$2 == 10 { held = $$0; next } { print } $$1 == 5 && $$2 == 11 { print held }' \
    $(CHAIN_MAP) > $(BAD_DIR)/scan_chains.txt; $(call check_chains,$(SIGNED_DEF),$(BAD_DIR)/scan_chains.txt)
bad_command_spares = last=$$(grep -o 'spare_c[0-9]*_' $(SIGNED_DEF) | sort -u | tail -1); \
    sed "s/$$last/moved_/g" $(SIGNED_DEF) > $(BAD_DIR)/spares.def; \
    $(call check_spares,$(BAD_DIR)/spares.def,$(BAD_DIR)/spare_reach.txt)
bad_command_spares_kit = sed 's/spare_c00_flop_0\b/moved_flop/g' $(SIGNED_DEF) > $(BAD_DIR)/spares_kit.def; \
    $(call check_spares,$(BAD_DIR)/spares_kit.def,$(BAD_DIR)/spare_reach_kit.txt)
BAD_AUDIT = $(BAD_DIR)/audit
bad_command_repair = rm -rf $(BAD_AUDIT); mkdir -p $(BAD_AUDIT); cp $(REPORT_DIR)/repair_audit_*.txt $(BAD_AUDIT)/; \
    awk '!done && $$NF == "failing" { $$6 = "500.0"; $$7 = "500.0"; done = 1 } { print }' $(REPORT_DIR)/repair_audit_5_3_eco.txt \
    > $(BAD_AUDIT)/repair_audit_5_3_eco.txt; $(call check_repair,$(BAD_AUDIT),$(BAD_AUDIT)/met.txt)
bad_command_repair_stage = rm -rf $(BAD_AUDIT); mkdir -p $(BAD_AUDIT); cp $(REPORT_DIR)/repair_audit_*.txt $(BAD_AUDIT)/; \
    rm $(BAD_AUDIT)/repair_audit_5_5_eco.txt; $(call check_repair,$(BAD_AUDIT),$(BAD_AUDIT)/met.txt)
# The channel cluster that serves the most registers is taken out. A layout with no cluster in a
# pin channel has nothing to take out, and counts as a miss.
bad_command_spares_channel = channel=$$($(call check_spares,$(SIGNED_DEF),$(BAD_DIR)/spare_reach_signed.txt) | \
        awk '$$NF == "channel" && $$(NF - 1) > most { most = $$(NF - 1); name = $$1 } END { print name }'); \
    test -n "$$channel" || { echo "spares: no cluster stands in a pin channel"; exit 0; }; \
    last=$$(grep -o 'spare_c[0-9]*_' $(SIGNED_DEF) | sort -u | tail -1); \
    sed -e "s/spare_$${channel}_/moved_/g" -e "s/$$last/spare_$${channel}_/g" $(SIGNED_DEF) > $(BAD_DIR)/spares_channel.def; \
    $(call check_spares,$(BAD_DIR)/spares_channel.def,$(BAD_DIR)/spare_reach_channel.txt) | tee $(BAD_DIR)/spares_channel.log; \
    ! grep -q "in a pin channel is .* beyond reach" $(BAD_DIR)/spares_channel.log
bad_command_clock_slew = { cat $(FUNC_SDC); echo "set_max_transition -clock_path 1 [all_clocks]"; } > $(BAD_DIR)/slew.sdc; \
    $(call check_clock_slew,SS,func,$(SIGNED_DEF),$(BAD_DIR)/slew.sdc)
bad_command_clock_slew_unset = grep -v "set_max_transition -clock_path" $(SHIFT_SDC) > $(BAD_DIR)/slew_unset.sdc; \
    $(call check_clock_slew,SS,shift,$(SIGNED_DEF),$(BAD_DIR)/slew_unset.sdc)
bad_command_scan_shift = $(call check_chains,$(SIGNED_DEF),$(CHAIN_MAP)) > /dev/null; \
    sed "s/INVERTS \[CHAINS\] = '{1'b\([01]\)/INVERTS [CHAINS] = '{!1'b\1/" $(CHECK_DIR)/scan_chains.svh > $(BAD_DIR)/scan_chains.svh; \
    $(call check_scan_shift,$(BAD_DIR))
bad_command_reset_x = $(call check_reset_x,+no_reset)
FINAL_TIMING = $(LAYOUT_DIR)/6_final.timing
FINAL_DRC = $(REPORT_DIR)/5_6_eco_drc.rpt
bad_command_gate_drc = { cat $(FINAL_DRC); printf 'violation type: Short\n\tsrcs: net_a net_b\n\tbbox = ( 1.0, 1.0 ) - ( 1.1, 1.1 ) on Layer M2\n'; } \
    > $(BAD_DIR)/gate_drc.rpt; $(call flow_gate,6_final,$(FINAL_TIMING),$(BAD_DIR)/gate_drc.rpt,signoff/pending)
bad_command_gate_setup = sed '/slow corner/ s/setup \([0-9]\)/setup -\1/' $(FINAL_TIMING) > $(BAD_DIR)/gate_setup.timing; \
    $(call flow_gate,6_final,$(BAD_DIR)/gate_setup.timing,$(FINAL_DRC),signoff/pending)
bad_command_gate_hold = sed '/fast corner/ s/hold \([0-9]\)/hold -\1/' $(FINAL_TIMING) > $(BAD_DIR)/gate_hold.timing; \
    $(call flow_gate,6_final,$(BAD_DIR)/gate_hold.timing,$(FINAL_DRC),signoff/pending)
bad_command_gate_listed = sed '/slow corner/ s/setup \([0-9]\)/setup -\1/' $(FINAL_TIMING) > $(BAD_DIR)/gate_listed.timing; \
    { cat signoff/pending; echo "flow-6_final-setup-slow   setup at SS -99.9 ps"; } > $(BAD_DIR)/gate_listed.pending; \
    $(call flow_gate,6_final,$(BAD_DIR)/gate_listed.timing,$(FINAL_DRC),$(BAD_DIR)/gate_listed.pending)
bad_command_gate_unparsed = head -1 $(FINAL_TIMING) > $(BAD_DIR)/gate_unparsed.timing; \
    $(call flow_gate,6_final,$(BAD_DIR)/gate_unparsed.timing,$(FINAL_DRC),signoff/pending)
bad_command_last_pass = sed 's/^set core_period 727$$/set core_period 600/' $(FUNC_SDC) > $(BAD_DIR)/last_pass.sdc; \
    grep -q "^set core_period 600$$" $(BAD_DIR)/last_pass.sdc || { echo "last pass: no core period to shorten"; exit 0; }; \
    DESIGN_DB=$(FINAL_DB) DESIGN_SDC=$(BAD_DIR)/last_pass.sdc DESIGN_SPEF=$(FINAL_SPEF) \
        $(call run_backend,flow/routed_check.tcl,$(BAD_DIR)/last_pass_check.log); \
    $(call last_pass_verdict,$(BAD_DIR)/last_pass_check.log)
BAD_NAMES = skew paths paths_floor utilization slvt outline footprint decap chains spares spares_kit spares_channel repair \
    repair_stage clock_slew clock_slew_unset scan_shift reset_x gate_drc gate_setup gate_hold gate_listed gate_unparsed last_pass

own-checks-bad: $(SIGNED_DB) $(CELL_MODELS) $(FINAL_TIMING)
	@mkdir -p $(BAD_DIR); missed=0; \
	$(foreach name,$(BAD_NAMES),\
	    if ( $(bad_command_$(name)) ) > $(BAD_DIR)/$(name).out 2>&1; then missed=$$((missed + 1)); \
	        echo "MISS $(name): passed a bad input"; else echo "OK   $(name): failed on its bad input"; fi;) \
	test $$missed -eq 0
