# Tool calls of the flow

# Synthesis: gatesyn, by tools/synth.tcl
# $(call run_synthesis,output folder,SDC,RTL files,log)
define run_synthesis
gatesyn tools/synth.tcl $(1) $(2) $(3) > $(4) 2>&1
endef

# Layout: laypnr running a script of flow/, with the stage's files in the environment and the
# tool's own settings in tools/layout_hooks.tcl
# $(call run_layout,script,log) after the variables DESIGN_NETLIST or DESIGN_DB, DESIGN_SDC,
# STAGE_DB and STAGE_DEF
LAYOUT_HOOKS = tools/layout_hooks.tcl
define run_layout
LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -exit $(1) > $(2) 2>&1
endef

# Pictures: OpenROAD's viewer without a display
# $(call run_picture,script,log)
define run_picture
QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(1) > $(2) 2>&1
endef

# Simulation: poppy, on a file list, in four states
# $(call run_simulation,file list,top module,seed,log)
define run_simulation
poppy sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1
endef

# Equivalence: eqcheck on the synthesized netlist against a reference that gatesyn writes from
# the RTL. The scan outputs leave both sides, scan_en is held low, and the job runs in the real
# folder with its inputs one folder below, as eqcheck requires.
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,\
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
    $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram_256x64,$(LIB_DIR)/$(macro).lib)

EQUIV_REFERENCE_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram_256x64,$(LIB_DIR)/$(macro).lib)

# $(call run_equivalence,folder,netlist,hints folder,RTL files,log)
define run_equivalence
rm -rf $(1) && mkdir -p $(1)/in
gatesyn ref --top fps_engine $(foreach lib,$(EQUIV_REFERENCE_LIBS),--lib $(lib)) \
    --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(4) > $(5) 2>&1
perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/\boutput\s+\[31:0\]\s+scan_out;/wire [31:0] scan_out;/' $(2) > $(1)/in/netlist.v
cp -r $(3) $(1)/in/hints
{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: 'fps_engine'"; \
  echo "verilog_design2_top: 'fps_engine'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk', 'ring_clk']"; \
  echo "hints: ['in/hints']"; \
  echo "clock_gates: as_enables"; \
  echo "constants: {scan_en: 0}"; \
  echo "control_rule: off"; \
  echo "threads: 8"; \
  echo "budget_wall_s: 3600"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
cd "$$(realpath $(1))" && eqcheck --config job.yaml >> $(abspath $(5)) 2>&1
endef

empty :=
space := $(empty) $(empty)
comma := ,
