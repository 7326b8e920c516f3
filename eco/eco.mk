# Late change on the released database
# Included by the top Makefile after flow/backend.mk.

CHANGE_DIR = $(BUILD)/eco
CHANGE_LOG_DIR = $(CHANGE_DIR)/logs
CHANGE_CELLS = eco/cells.txt
CHANGE_START = eco/start.sums
CHANGE_SWAP_DB = $(CHANGE_DIR)/1_swap.odb
CHANGE_FINAL_DB = $(CHANGE_DIR)/6_final.odb
CHANGE_FINAL_DEF = $(CHANGE_DIR)/6_final.def

.PHONY: eco-change eco-start

eco-change: $(CHANGE_DIR)/6_final.gds

# Start: the released database and DEF, rebuilt bit for bit
# The bad input changes one digit of the first sum.
check_change_start = sha256sum --check $(1) && echo "FIGURE eco_start_files $$(grep -c . $(1))"
BAD_NAMES += eco_start
bad_command_eco_start = mkdir -p $(BAD_DIR); perl -pe 's/^(.)/$$1 eq "f" ? "e" : "f"/e if $$. == 1' $(CHANGE_START) \
    > $(BAD_DIR)/eco_start.sums; $(call check_change_start,$(BAD_DIR)/eco_start.sums)

# Sums of the released database and DEF, to be committed as the start of the next change
eco-start: $(FINAL_DB) $(FINAL_DEF)
	@mkdir -p $(CHANGE_DIR)
	sha256sum $(FINAL_DB) $(FINAL_DEF) > $(CHANGE_DIR)/start.sums
	@cat $(CHANGE_DIR)/start.sums

# Swap the listed cells to the listed masters, on the released database
$(CHANGE_DIR)/1_swap.sha256: $(FINAL_DB) $(CHANGE_CELLS) $(CHANGE_START) $(FUNC_SDC) flow/setup.tcl eco/eco.tcl
$(CHANGE_SWAP_DB): $(CHANGE_DIR)/1_swap.sha256
	@mkdir -p $(CHANGE_LOG_DIR)
	@$(call check_change_start,$(CHANGE_START)) || { echo "eco: the released database is not the one that the change starts from"; exit 1; }
	@echo "eco: cell swaps"
	DESIGN_DB=$(FINAL_DB) DESIGN_SDC=$(FUNC_SDC) ECO_CELLS=$(CHANGE_CELLS) STAGE_DB=$@ \
	    $(call run_backend,eco/eco.tcl,$(CHANGE_LOG_DIR)/1_swap.log) || { tail -30 $(CHANGE_LOG_DIR)/1_swap.log; exit 1; }
	@grep -E "^eco: |stage run time" $(CHANGE_LOG_DIR)/1_swap.log

# Final database, DEF and netlist of the change, written as the flow writes its own
$(CHANGE_DIR)/6_final.sha256: $(CHANGE_SWAP_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/setup.tcl flow/finish.tcl
$(CHANGE_FINAL_DB): $(CHANGE_DIR)/6_final.sha256
	@echo "eco: final database"
	@mkdir -p $(CHANGE_DIR)/views
	DESIGN_DB=$(CHANGE_SWAP_DB) DESIGN_SDC=$(FUNC_SDC) STAGE_DB=$@ STAGE_DEF=$(CHANGE_FINAL_DEF) \
	    FINAL_NETLIST=$(CHANGE_DIR)/6_final.v VIEWS_DIR=$(CHANGE_DIR)/views \
	    $(call run_backend,flow/finish.tcl,$(CHANGE_LOG_DIR)/6_final.log) || { tail -30 $(CHANGE_LOG_DIR)/6_final.log; exit 1; }

$(CHANGE_FINAL_DEF) $(CHANGE_DIR)/6_final.v: $(CHANGE_FINAL_DB)

$(CHANGE_DIR)/6_final.gds: $(CHANGE_FINAL_DB) scripts/def_to_gds.py
	$(call stream_gds,$(CHANGE_DIR),$(CHANGE_FINAL_DEF),$@,$(CHANGE_LOG_DIR)/6_gds.log)
