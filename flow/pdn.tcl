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
# M8 and M9 carry the block's supply pins. Upright M7 straps join every M6
# strap to the M8 straps above, so that no current rides up or down the thin
# M5 straps between M8 rows, and they take one M7 track in nine from the
# signals. M6 and M8 are not joined directly, because a stack between two
# parallel straps leaves an M7 bar as long as the strap. M5 runs at half the
# M6 pitch, which gives each register file three pairs of straps into its
# M4 bars, where one or two had left the worst drop at the FIFO.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.6   -spacing 4.184 -pitch 21.6 -offset 5.257
add_pdn_stripe -grid core_grid -layer M9 -width 1.6   -spacing 9.2   -pitch 21.6 -offset 4.0

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# The default cut arrays on V6 stand 34 nm apart, under the 45 nm spacing
# rule, so V6 and V7 take a pitch of 78 nm. Those on V8 break the wire
# checks of the GDS.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8} -cut_pitch 0.078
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
