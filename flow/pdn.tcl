# ---------------------------------------------------------------
# pdn.tcl  supply grid from M1 rails to the M9 pins
# ---------------------------------------------------------------

# ===============================================================
# Supply nets
# ===============================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ===============================================================
# Core grid
# ===============================================================
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0

# Mesh; the M9 straps are the supply pins of the block. M8 and M9 carry no signals, so their straps stand at
# the M7 pitch: at 21.6 um the drop from two feed rows was 1.6 times as large.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays break the deck's cut spacing, and M8 to M9 breaks the GDS wire rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ===============================================================
# SRAM grid
# ===============================================================
# M5 straps cross the M4 supply stripes of every SRAM and join the core M6 straps over it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
