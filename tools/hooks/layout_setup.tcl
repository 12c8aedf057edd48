# ----------------------------------------------------------------------------
# layout_setup.tcl  laypnr settings sourced at the start of each stage
# ----------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)
set_effort normal

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder bounds skew and slew itself, and may copy and size the
# clock gates where the equivalence check can prove the copies
proc layout_clock_tree {buffers skew slew} {
  clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers end] -apply_ndr none \
    -clone_clock_gates -max_skew $skew -max_slew $slew
}

# Trees on the nets named only: the nets behind gates and buffers on them
# stay as they are
proc layout_leaf_trees {nets buffers skew slew} {
  clock_tree_synthesis -clk_nets $nets -buf_list $buffers -apply_ndr none \
    -clone_clock_gates -max_skew $skew -max_slew $slew
}

# ----------------------------------------------------------------------------
# Repair on the routed design
# ----------------------------------------------------------------------------
# Each round extracts, repairs, routes the changes and is taken back if it
# loses. The router's checker then counts what is left into the report.
proc layout_routed_repair {hold_margin rules drc_report {setup_margin 0}} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
  detailed_route -check_only -output_drc $drc_report
}
