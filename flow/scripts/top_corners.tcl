# ----------------------------------------------------------------------------
# top_corners.tcl  Top libraries at SS and FF in one session
# ----------------------------------------------------------------------------
# Clock and repair stages time both corners together, so hold is repaired at
# FF as well. load.tcl reads both corners' libraries when FLOW_FAST_LIBS is
# set, as the top's stages from the clock tree on set it.
if {![info exists ::env(FLOW_FAST_LIBS)]} {
  error "top_corners.tcl: FLOW_FAST_LIBS is not set"
}
source [file dirname [info script]]/load.tcl
