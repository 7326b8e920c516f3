# Tool calls of the back-end stages and checks

# Layout stage: laypnr on FLOW_THREADS threads (eight by default), with its run time and peak memory added to the log
# Global routing and the routed repair read their own settings from GLOBAL_ROUTE_HOOKS and
# ROUTED_REPAIR_HOOKS.
# $(call run_backend,script,log)
GLOBAL_ROUTE_HOOKS = tools/global_route_hooks.tcl
ROUTED_REPAIR_HOOKS = tools/routed_repair_hooks.tcl
define run_backend
GLOBAL_ROUTE_HOOKS=$(GLOBAL_ROUTE_HOOKS) ROUTED_REPAIR_HOOKS=$(ROUTED_REPAIR_HOOKS) /usr/bin/time -f "stage run time %e s, peak memory %M kB" -a -o $(2) laypnr -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1
endef

# Check script in laypnr, its output shown and kept
# $(call run_check_script,script,log)
define run_check_script
laypnr -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1; status=$$?; grep -v -E '^(read |\[INFO|\[WARNING|generated-by)' $(2); exit $$status
endef

# GDS merge: KLayout in batch mode
# $(call run_stream,script,log) with the script's settings in the environment
define run_stream
klayout -zz -r $(1) > $(2) 2>&1
endef

# Four-state simulation: poppy, which starts every register and net at X
# $(call run_four_state,file list,top,log)
define run_four_state
poppy sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1
endef

# Gate-level simulation of the final netlist: poppy in four states, without delays
# $(call run_gate_sim,file list,top,log)
define run_gate_sim
poppy sim -f $(1) --top $(2) --seed 1 -nospecify --threads 8 > $(3) 2>&1
endef

# Check script in OpenROAD, the timer that sign-off uses, its output shown and kept
# The router's timer reads some paths apart from it, so a timing check runs in both.
# $(call run_signoff_timer_script,script,log)
define run_signoff_timer_script
openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1; status=$$?; grep -v -E '^(read |\[INFO|\[WARNING|generated-by)' $(2); exit $$status
endef
