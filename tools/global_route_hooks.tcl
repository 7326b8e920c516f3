# Layout tool settings for global routing

# Layers of the wires from the shared gates to their part buffers
# flow/global_route.tcl lists these nets in shared_gate_nets and gives its reasons there. laypnr
# keeps a net to the layers that set_net_routing gives it in global and detailed routing, and
# saves the setting with the database, so that the routed passes' updates keep it too.
foreach name $::shared_gate_nets {
    set_net_routing -layers M6-M7 [get_nets [list $name]]
}

# Repair held to the failing paths
# Ahead of detailed routing laypnr's setup repair sizes every cell together, for slack and area,
# unless -few_cells holds each step to the cells of the failing paths (RSZ-9969). Its hold repair
# keeps slack in hand at ends that meet the margin unless -hold_missed_only is given.
set setup_repair_options {}
set hold_repair_options {-hold_missed_only}
