# Layout tool settings for the routed repair

# Price of speed
# At its default price laypnr's setup repair stopped 4.4 ps short on the routed design with
# 13,500 um2 of the core free ("further steps gained less than they cost"). Cell area does not
# bind here, so a near miss may cost more area.
set_opt_config -area_per_period 10

# Repair held to the failing paths, as at global routing
set setup_repair_options {}
set hold_repair_options {-hold_missed_only}
