# Taps and power grid: rails on M1 and M2, straps on M5, M6 and M7

source [file join [file dirname [info script]] settings.tcl]

read_stage pins

# Taps
# Rows are cut one halo around each macro, and every row piece gets taps
# and end caps.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The grid ends on M7, where the chip's M8 straps feed it every 40 um, so
# its pins are the M7 straps. The M5 and M7 straps are twice as dense as in
# the kit's grid, because feeds that far apart make the current run further
# in the thin lower layers.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 arrays break the cut spacing rule between M6 and M7 straps.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Macro grid
# The macros' supply pins are M4 rails across their full width, so M5
# straps over each macro join them to the M6 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo $macro_grid_halo
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Both supplies reach every rail and every macro pin.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage pdn
