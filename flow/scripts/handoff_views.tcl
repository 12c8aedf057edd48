# ----------------------------------------------------------------------------
# handoff_views.tcl  Abstract, timing view or constraints of a level
# ----------------------------------------------------------------------------
# FLOW_VIEW names what one session writes: the constraints of mode func or
# shift (and the abstract, when FLOW_ABSTRACT is set), or the timing view of
# corner SS, TT or FF. Each corner has a session of its own, since with
# several corners loaded every view would take the slow clock-to-output.
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)
set view  $::env(FLOW_VIEW)
set views $::env(FLOW_VIEWS)
file mkdir $views

# Parasitics come first, so that the port budgets take their reference
# register from the extracted clock tree, as sign-off does
set ::clock_tree_built 1
read_spef $::env(FLOW_SPEF)

switch -- $view {
  func - shift {
    set ::SIGNOFF_MODE $view
    read_constraints
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/${top}_$view.sdc
    if {[info exists ::env(FLOW_ABSTRACT)]} {
      write_abstract_lef -bloat_occupied_layers $views/$top.lef
    }
  }
  SS - TT - FF {
    # The port drivers would count into every arc of the view, so the
    # constraints are read without them
    rename set_driving_cell flow_set_driving_cell
    proc set_driving_cell {args} {}
    set ::SIGNOFF_MODE func
    read_constraints
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${top}_$view $views/${top}_$view.lib
  }
  default {
    error "FLOW_VIEW $view is none of func, shift, SS, TT and FF"
  }
}
puts "view $view of $top written"
