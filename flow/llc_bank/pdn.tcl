# Bank power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage $top floorplan

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid with rails, M5 stripes and M6 straps as the block's pins
# The M6 pitch is half the M5 pitch because each M6 pin is fed where the
# top's M7 straps cross it. At 5.4 um the spine's tag and check macros
# dropped 2.3%, most of it along M6 to the nearest crossing.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cross the SRAMs' M4 supply pins with M5 stripes
# The core's M5 pitch would give the narrow tag macros a single stripe, so
# the macro grid runs twice as dense, and wide enough for two cuts to each
# pin and to each M6 strap. Its halo stays inside the rows' cut, so the rails
# beside a macro still reach a stripe.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.096 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Give the tag macros stripes at half that pitch
# They stand in the middle of the spine, farthest from the M6 pins' feeds,
# and dropped 0.96% with the data macros' pitch, which left no room for the
# ECO's faster clock.
define_pdn_grid -name tag -voltage_domains CORE -macro -cells fakeram_32x46 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid tag -layer M5 -width 0.312 -spacing 0.096 -pitch 1.35 -offset 0.6
add_pdn_connect -grid tag -layers {M4 M5}
add_pdn_connect -grid tag -layers {M5 M6}
pdngen

check_supplies {VDD VSS}
save_stage pdn
