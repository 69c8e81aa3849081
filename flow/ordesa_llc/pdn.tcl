# Top-level power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the top's own grid
# M7 straps run north-south across the whole L, over the banks, and join the banks'
# M6 supply pins, and are the top's own supply pins. M5 and M6 stripes serve the
# top's own cells in the band and strips.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the M6-M7 cuts 78 nm apart, because the default via arrays break the V6 spacing rule.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# Join the banks' M6 supply pins to the M7 straps
define_pdn_grid -name bank -macro -cells llc_bank -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

# Cover the register files' M4 supply pins with M5
define_pdn_grid -name memory -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}

pdngen
