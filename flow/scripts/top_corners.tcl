# ----------------------------------------------------------------------------
# top_corners.tcl  Top libraries at SS and FF in one session
# ----------------------------------------------------------------------------
# Clock and repair stages time both corners together, so hold is repaired at
# FF as well. load.tcl reads FLOW_LIBS into corner slow and FLOW_FAST_LIBS
# into corner fast; a second define_corners here would stop the stage.
source [file dirname [info script]]/load.tcl
