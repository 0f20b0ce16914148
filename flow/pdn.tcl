# ============================================================================
# pdn.tcl
# Power grid, M1/M2 rails to M8/M9 supply pins
# ============================================================================

# ============================================================================
# Connections
# ============================================================================
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# M8 and M9 carry the block's supply pins, and M7 is left to signals. M6 and M8
# run the same way, so each M8 strap lies over an M6 strap of its net and
# joins it by stacked vias: VDD over the M6 VDD strap at 5.913 um, VSS over
# the M6 VSS strap 5.784 um above it, every 21.6 um (four M6 pitches).
define_pdn_grid -name core_grid -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core_grid -layer M8 -width 1.6   -spacing 4.184 -pitch 21.6 -offset 5.257
add_pdn_stripe -grid core_grid -layer M9 -width 1.6   -spacing 9.2   -pitch 21.6 -offset 4.0

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# The cut pitch is opened up on the upper vias, where the default arrays
# break the V6 spacing rule and the wire checks of the GDS.
add_pdn_connect -grid core_grid -layers {M6 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Memory grid
# ============================================================================
# The memories' supply pins are M4 bars across the macro. The core grid's
# M5 straps pass over the macros and drop onto them.
define_pdn_grid -name memory_grid -voltage_domains CORE -macro \
  -cells {fakeram7_128x64 fakeregfile_128x64} -orient {R0 MY} \
  -halo {2.16 2.16 2.16 2.16}

add_pdn_connect -grid memory_grid -layers {M4 M5}
