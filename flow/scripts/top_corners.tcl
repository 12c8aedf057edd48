# ----------------------------------------------------------------------------
# top_corners.tcl  Top libraries at SS and FF in one session
# ----------------------------------------------------------------------------
# Clock and repair stages time both corners together, so hold is repaired at
# FF as well. load.tcl then reads no library of its own.
set slow_libs $::env(FLOW_LIBS)
set ::env(FLOW_LIBS) ""
source [file dirname [info script]]/load.tcl
set ::env(FLOW_LIBS) $slow_libs

define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner ff $lib
}
