# Layout tool settings for placement

# Repair settings
# When one path misses by far, laypnr's setup repair takes fewer steps and leaves near misses
# elsewhere; closing the reachable ends and running more rounds keeps it going.
set_opt_config -close_reachable 1 -effort high
