# ============================================================================
# pins.tcl
# Port placement on the south and west edges
# ============================================================================

set pins_block [ord::get_db_block]
set pins_dbu   [$pins_block getDbUnitsPerMicron]
set pins_core  [$pins_block getCoreArea]

set core_x0 [expr {double([$pins_core xMin]) / $pins_dbu}]
set core_y0 [expr {double([$pins_core yMin]) / $pins_dbu}]
set core_x1 [expr {double([$pins_core xMax]) / $pins_dbu}]

# M5 and M4 track grids of the platform
set m5_offset 0.012
set m5_pitch  0.048
set m4_offset 0.012
set m4_pitch  0.048

# West pins stay below the memory columns' keep-out, beside the register port.
set strip_top [expr {$core_y0 + 28.0}]

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc on_track {value offset pitch} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# ============================================================================
# South edge, west to east
# ============================================================================
set south_pins [concat \
  [bus_bits in_data 128] in_valid in_last in_ready rst_n clk out_ready out_valid \
  [bus_bits out_data 128]]

set south_pitch [expr {($core_x1 - $core_x0) / [llength $south_pins]}]
set index 0
foreach pin $south_pins {
  set x [on_track [expr {$core_x0 + ($index + 0.5) * $south_pitch}] $m5_offset $m5_pitch]
  place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
  incr index
}

# ============================================================================
# West edge, low, beside the register port
# ============================================================================
set west_pins [concat \
  cfg_clk cfg_rst_n reg_req reg_we [bus_bits reg_addr 6] [bus_bits reg_wdata 32] \
  [bus_bits reg_rdata 32] reg_ack scan_en [bus_bits scan_in 8] [bus_bits scan_out 8]]

set west_pitch [expr {($strip_top - $core_y0) / [llength $west_pins]}]
set index 0
foreach pin $west_pins {
  set y [on_track [expr {$core_y0 + ($index + 0.5) * $west_pitch}] $m4_offset $m4_pitch]
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
  incr index
}
