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
