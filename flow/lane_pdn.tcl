# Lane power grid

source [file join [file dirname [info script]] common.tcl]
load_database

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps, with the M6 straps as the lane's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} $straps {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the macros' M4 supply pins to the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Keep the supply pins on the strap layer only. pdngen also makes pins of
# the rails where they meet the east and west edges.
keep_supply_pins $supply_pin_layer

# Place the pins once the straps are down, clear of the straps on their layers
source [file join [file dirname [info script]] lane_pins.tcl]

# Check both nets before any cell is placed
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_database
