# ----------------------------------------------------------------------------
# layout_setup.tcl  laypnr settings sourced at the start of each stage
# ----------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)
set_effort normal
