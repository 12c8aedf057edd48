# ----------------------------------------------------------------------------
# top_slice_view.tcl  Clock latency inside the slice, from its view
# ----------------------------------------------------------------------------
# The slice's view gives the delay of its own tree as the clk pin's
# max_clock_tree_path arc, a table by the clock's slew in a routed slice. A
# view without a tree (a placed slice) gives 0.
set ::slice_internal 0.0
foreach lib $::env(FLOW_LIBS) {
  if {![string match *kvp_slice* [file tail $lib]]} continue
  set text [read [open $lib]]
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(\w+\)\s*\{[^\}]*?values\("([-0-9.eE,]+)} \
       $text -> ::slice_internal]} {
    error "no max_clock_tree_path arc in $lib"
  }
  # A table by the clock's slew gives its value at 20 ps
  set values [split $::slice_internal ,]
  set ::slice_internal [lindex $values [expr {min(3, [llength $values] - 1)}]]
}
puts "latency inside the slice: $::slice_internal ps"

# Hold into a slice without a tree is not repaired: its pin carries every
# register of the slice unbuffered, so its arrival is no latency that the
# routed slice will have. Sign-off still reports these paths.
proc skip_hold_into_untreed_slices {} {
  if {$::slice_internal == 0} {
    set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name == kvp_slice" *] \
      -filter "direction == input"]
    puts "hold into the slices is left unrepaired: the slice view has no clock tree"
  }
}
