# Power grid

# Join every supply pin to its net
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# Rails on M1 and M2, straps on M5, and the mesh on M8 and M9 with the block's pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $macro_strap_width -pitch [expr {5 * $macro_strap_pitch}] -offset 1.08
add_pdn_stripe -grid core -layer M8 -width $mesh_m8_width -pitch $mesh_m8_pitch -offset 2.7
add_pdn_stripe -grid core -layer M9 -width $mesh_m9_width -pitch $mesh_m9_pitch -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the cuts of the tall stacks and of the mesh, which the default arrays break on V6 and V8.
# Keep the stacks from M5 to M8 to a few rows, so that their M6 landing stays within M6's
# greatest vertical width of 0.64 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Cross the macros' M4 supply pins with M5 straps and tie them to the mesh
define_pdn_grid -name macros -macro -cells $macro_masters -halo [list $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.114 -max_rows $stack_rows

pdngen
