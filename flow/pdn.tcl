# Power grid
source [file join [file dirname [info script]] setup.tcl]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 follow the rows. M5 straps cross every row and every macro's M4 supply pins
# over the whole core. M8 and M9 form the mesh that is the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 20.0 -offset 4.0

# Vias
# The cut pitches keep the stacked V6 and the V8 arrays within the spacing rules of the kit.
# Eight rows at most in the M5 to M8 stack keep its M6 pieces 0.6 um tall, within M6's maximum
# width of 0.64 um, and let the M7 pieces of V6 enclose the end cuts of V7 by 11 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro pins to the M5 straps
define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE -halo 2.16
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
write_db $::env(STAGE_DB)
