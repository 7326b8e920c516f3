# Placement
source [file join [file dirname [info script]] setup.tcl]

# Signal layers
set_routing_layers -signal M2-M7 -clock M4-M7

# First global placement, for the places of the scan flops
global_placement -skip_io -density 0.70

# Scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

# Global placement, timing driven
# The south strip uses about nine tenths of its horizontal tracks. Spread to a density of 0.60,
# its cells left global routing without overflow, where 0.70 left four gcell edges over capacity.
global_placement -timing_driven -density 0.60

# Buffers at the ports
source [file join [file dirname [info script]] port_buffers.tcl]

# Spare cells for metal-only ECOs
source [file join [file dirname [info script]] spare_cells.tcl]

# Electrical repair, the scan enable tree included
estimate_parasitics -placement
repair_design

# Repair settings of the layout tool
source $::env(LAYOUT_HOOKS)

# Setup repair before the clock tree
repair_timing -setup -setup_margin 0
detailed_placement

# Setup repair again on the legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
global_connect
check_placement -verbose

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
