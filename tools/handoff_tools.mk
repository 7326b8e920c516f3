# Tool calls of the hand-off views and their checks

# OpenROAD session, for the steps that must agree with the sign-off command's own extraction and
# timing: laypnr's extraction gives other parasitics (see README.rst), and integration reads the
# hand-off constraints and views in OpenROAD.
# $(call run_openroad,script,log)
define run_openroad
/usr/bin/time -f "stage run time %e s, peak memory %M kB" -a -o $(2) openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1
endef
