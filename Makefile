# fps_engine build

BUILD = build
FLOW_THREADS = 8
export FLOW_THREADS
SYNTH_DIR = $(BUILD)/synth
LAYOUT_DIR = $(BUILD)/fps_engine
LOG_DIR = $(LAYOUT_DIR)/logs
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
FUNC_SDC = constraints/fps_engine.func.sdc
SHIFT_SDC = constraints/fps_engine.shift.sdc
NETLIST = $(SYNTH_DIR)/fps_engine.v
PLACED_DEF = $(LAYOUT_DIR)/3_place.def
LEF_FILES = $(LEF_DIR)/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram_256x64,$(LEF_DIR)/$(macro).lef)

# Layout that sign-off judges and the hand-off carries: the flow's final database, or with
# LAYOUT=eco the late change on it (eco/eco.mk)
LAYOUT = flow
SIGNOFF_NAME = $(if $(filter eco,$(LAYOUT)),fps_engine_eco,fps_engine)
SIGNOFF_RUN_DIR = $(BUILD)/signoff/$(SIGNOFF_NAME)
SIGNED_DIR = $(if $(filter eco,$(LAYOUT)),$(BUILD)/eco,$(LAYOUT_DIR))
SIGNED_DB = $(SIGNED_DIR)/6_final.odb
SIGNED_DEF = $(SIGNED_DIR)/6_final.def
SIGNED_GDS = $(SIGNED_DIR)/6_final.gds
SIGNED_NETLIST = $(SIGNED_DIR)/6_final.v

# RTL as design.json lists it
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: synth floorplan place check-floorplan check-floorplan-bad equiv equiv-final early image ci-flow function ci signoff handoff FORCE
FORCE:

# Content stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a stage
# is redone when the content of its inputs changes, not their dates.
%.sha256: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "$(STAMP_WORDS)" | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
$(SYNTH_DIR)/inputs.sha256: STAMP_WORDS = $(RTL_FILES)

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@test -n "$(RTL_FILES)" || { echo "synthesis: design.json lists no RTL files"; exit 1; }
	@echo "synthesis: $(RTL_FILES)"
	$(call run_synthesis,$(SYNTH_DIR),$(FUNC_SDC),$(RTL_FILES),$(SYNTH_DIR)/synth.log)
	@cat $(SYNTH_DIR)/summary.rpt

# Floorplan: outline, macros, taps and pins, then scan flops, then the power grid
floorplan: $(LAYOUT_DIR)/2_3_pdn.odb

$(LAYOUT_DIR)/2_1_floorplan.sha256: $(NETLIST) $(FUNC_SDC) flow/setup.tcl flow/floorplan.tcl flow/footprint.txt tools/tools.mk
$(LAYOUT_DIR)/2_1_floorplan.odb: $(LAYOUT_DIR)/2_1_floorplan.sha256
	@mkdir -p $(LOG_DIR)
	@echo "layout: floorplan"
	DESIGN_NETLIST=$(NETLIST) DESIGN_SDC=$(FUNC_SDC) STAGE_DB=$@ \
	    $(call run_layout,flow/floorplan.tcl,$(LOG_DIR)/2_1_floorplan.log)

$(LAYOUT_DIR)/2_2_scan.sha256: $(LAYOUT_DIR)/2_1_floorplan.odb $(FUNC_SDC) flow/setup.tcl flow/scan.tcl
$(LAYOUT_DIR)/2_2_scan.odb: $(LAYOUT_DIR)/2_2_scan.sha256
	@echo "layout: scan flops"
	DESIGN_DB=$(LAYOUT_DIR)/2_1_floorplan.odb DESIGN_SDC=$(FUNC_SDC) STAGE_DB=$@ \
	    $(call run_layout,flow/scan.tcl,$(LOG_DIR)/2_2_scan.log)

$(LAYOUT_DIR)/2_3_pdn.sha256: $(LAYOUT_DIR)/2_2_scan.odb $(FUNC_SDC) flow/setup.tcl flow/pdn.tcl
$(LAYOUT_DIR)/2_3_pdn.odb: $(LAYOUT_DIR)/2_3_pdn.sha256
	@echo "layout: power grid"
	DESIGN_DB=$(LAYOUT_DIR)/2_2_scan.odb DESIGN_SDC=$(FUNC_SDC) STAGE_DB=$@ \
	    $(call run_layout,flow/pdn.tcl,$(LOG_DIR)/2_3_pdn.log)

# Placement
place: $(PLACED_DEF)

$(LAYOUT_DIR)/3_place.sha256: $(LAYOUT_DIR)/2_3_pdn.odb $(FUNC_SDC) flow/setup.tcl flow/place.tcl flow/port_buffers.tcl flow/spare_cells.tcl flow/scan_stitch.tcl flow/scan_enable.tcl $(LAYOUT_HOOKS)
$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/3_place.sha256
	@echo "layout: placement"
	DESIGN_DB=$(LAYOUT_DIR)/2_3_pdn.odb DESIGN_SDC=$(FUNC_SDC) STAGE_DB=$@ STAGE_DEF=$(PLACED_DEF) SCAN_CHAIN_MAP=$(LAYOUT_DIR)/scan_chains.txt \
	    $(call run_layout,flow/place.tcl,$(LOG_DIR)/3_place.log)
$(PLACED_DEF): $(LAYOUT_DIR)/3_place.odb

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow --footprint flow/footprint.txt $(addprefix --lef ,$(LEF_FILES))

# The same check on a placed design with a rotated macro and a load-stream pin on the south edge,
# which both the plan's rules and the footprint must catch
ROTATE_BANK_X = s/^(\s*-\s+\S*u_bank_x\S*\s+fakeram7_256x256\s+\+\s+\w+\s+\(\s*\d+\s+\d+\s*\)\s+)\S+/$${1}W/;
MOVE_IN_VALID = $$pin = 1 if /^\s*-\s+in_valid\s+\+\s+NET/; $$pin = 0 if $$pin && s/\+\s+(PLACED|FIXED)\s+\(\s*(\d+)\s+\d+\s*\)\s+\S+/+ $$1 ( $$2 0 ) N/;
check-floorplan-bad: $(PLACED_DEF)
	perl -pe '$(ROTATE_BANK_X) $(MOVE_IN_VALID)' $(PLACED_DEF) > $(LAYOUT_DIR)/bad_floorplan.def
	@if python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/bad_floorplan.def --settings flow --footprint flow/footprint.txt \
	    $(addprefix --lef ,$(LEF_FILES)) > $(LAYOUT_DIR)/bad_floorplan.log 2>&1; then \
	    cat $(LAYOUT_DIR)/bad_floorplan.log; echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; fi
	@grep -E "FAIL macro bank_x orientation" $(LAYOUT_DIR)/bad_floorplan.log
	@grep -E "FAIL pin side: in_valid" $(LAYOUT_DIR)/bad_floorplan.log
	@grep -E "FAIL footprint macro: bank_x" $(LAYOUT_DIR)/bad_floorplan.log
	@grep -E "FAIL footprint pin: in_valid" $(LAYOUT_DIR)/bad_floorplan.log
	@echo "check-floorplan-bad: the check failed the bad floorplan, as it must"

# Equivalence of the synthesized netlist with the RTL
equiv: $(NETLIST)
	$(call run_equivalence,$(SYNTH_DIR)/equiv,$(NETLIST),$(SYNTH_DIR)/hints,$(RTL_FILES),$(SYNTH_DIR)/equiv.log)
	@grep -h "Verdict" $(SYNTH_DIR)/equiv.log | tail -1

# Constraints and taps of the placed design
early: $(PLACED_DEF)
	signoff run signoff/fps_engine.toml --early $(PLACED_DEF)

# Picture of the placed design
image: $(LAYOUT_DIR)/place.png

$(LAYOUT_DIR)/place.png: $(PLACED_DEF)
	@{ $(foreach lef,$(LEF_FILES),echo "read_lef $(lef)";) \
	   echo "read_def $(PLACED_DEF)"; \
	   echo "save_image -width 3000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $@"; \
	 } > $(LAYOUT_DIR)/place_image.tcl
	$(call run_picture,$(LAYOUT_DIR)/place_image.tcl,$(LOG_DIR)/place_image.log)

# Synthesis through placement, with its checks
ci-flow: synth equiv place check-floorplan check-floorplan-bad early

# Bench, mutants and the locked files
FUNCTION_CHECKS = lock,design,bench,coverage,mutants
function:
	signoff run signoff/fps_engine.toml --only $(FUNCTION_CHECKS) -j 8 --out $(BUILD)/signoff/function

# Everything that CI runs, one line a step and a count at the end
ci:
	bash scripts/ci.sh

# Small picture of the placed design for the README
doc/images/fps_engine_place.png: $(LAYOUT_DIR)/place.png
	@mkdir -p doc/images
	sed 's/-width 3000/-width 2000/; s#$(LAYOUT_DIR)/place.png#$@#' $(LAYOUT_DIR)/place_image.tcl > $(LAYOUT_DIR)/place_image_small.tcl
	$(call run_picture,$(LAYOUT_DIR)/place_image_small.tcl,$(LOG_DIR)/place_image_small.log)

# Back-end stages, from the placed design to GDS and the own checks
include flow/backend.mk

# Equivalence of the signed-off netlist with the RTL
equiv-final: $(SIGNED_NETLIST)
	$(call run_equivalence,$(SIGNED_DIR)/equiv,$(SIGNED_NETLIST),$(SYNTH_DIR)/hints,$(RTL_FILES),$(SIGNED_DIR)/equiv.log)
	@grep -h "Verdict" $(SIGNED_DIR)/equiv.log | tail -1

# Small picture of the signed-off layout for the README
doc/images/fps_engine_route.png: $(SIGNED_DEF)
	@mkdir -p doc/images $(SIGNED_DIR)/logs
	@{ $(foreach lef,$(LEF_FILES),echo "read_lef $(lef)";) \
	   echo "read_def $(SIGNED_DEF)"; \
	   echo "save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $@"; } > $(SIGNED_DIR)/route_image_small.tcl
	$(call run_picture,$(SIGNED_DIR)/route_image_small.tcl,$(SIGNED_DIR)/logs/route_image_small.log)

# Sign-off of the level: the layout to GDS with the flow's final timing report, the sign-off command and
# the own checks
# Both halves run even when the first fails, and either failure fails the target.
# SIGNOFF_FLAGS passes options such as --record or --release to the sign-off command.
signoff: $(SIGNED_GDS) $(if $(filter eco,$(LAYOUT)),,$(LAYOUT_DIR)/6_final.timing)
	status=0; \
	signoff run signoff/$(SIGNOFF_NAME).toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Hand-off views for chip integration, their checks and the committed copies
include flow/handoff.mk

# Late change on the flow's final database
include eco/eco.mk
