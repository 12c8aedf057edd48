# ----------------------------------------------------------------------------
# late_slice_clock.tcl  Slice 5's first clock cell set to 400 ps
# ----------------------------------------------------------------------------
set arcs 0
foreach load [get_pins -of_objects [get_nets u_slice_5/clk] -filter "direction == input"] {
  set cell [get_cells -of_objects $load]
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set_assigned_delay -cell -from $load -to $output 400
    incr arcs
  }
}
if {$arcs == 0} {
  error "no clock cell inside u_slice_5"
}
puts "late clock: $arcs arcs behind u_slice_5/clk at 400 ps"
