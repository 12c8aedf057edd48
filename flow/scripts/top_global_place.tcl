# ----------------------------------------------------------------------------
# top_global_place.tcl  Global placement of the channel cells and repair
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)

# Placement and repair time the functional mode, in which scan_en and
# test_mode are held low. Repair still buffers their nets (-case_ports), so
# the shift mode gets its slew.
set ::SIGNOFF_MODE func
read_constraints
set_layout_dont_use
set_routing_layers -signal M2-M7 -clock M2-M7

# ----------------------------------------------------------------------------
# Port unit regions
# ----------------------------------------------------------------------------
# Set after the scan swap, which rebuilds every flop and so would drop them
# from their groups
source $build/2_pins.tcl
source [file dirname [info script]]/top_regions.tcl

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# The slices' unused value inputs and the lane ends at the east edge are
# tied. One tie cell each, set beside its pin, keeps these thousands of loads
# off a few long nets.
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
source [file dirname [info script]]/top_region_join.tcl
join_regions 2.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The channels are about a fifth of the die, so the target density is set
# for them and not for the whole die, which the slices fill. Placement keeps
# the netlist as it is: its own buffering put thousands of buffers into the
# narrow channels, which pulled wires that cross a slice on M7 down into them.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.6 -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
source [file dirname [info script]]/top_port_buffers.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# A net of up to four pins on a slice pin is a lane link, a tie or a port
# register wire. It keeps the slice's own port driver: a buffer on it could
# only stand in a channel, where it pins down a wire that may instead cross a
# slice on M7. Clock, scan enable and reset nets fan out wider and are left to
# the tree and the repair. The slew and load of the nets kept whole are for
# the slice views and the planned buffers to meet. The few that run across
# more than max_span (um) of the die, the scan ports and the credit and
# ready returns to the far port units, are repaired like any other net:
# unbuffered they reached a nanosecond of slew. Repairing all port register
# wires, most of 200 to 400 um, raised the overflow twentyfold.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_span 400.0
set kept 0
set repaired 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kvp_slice"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 4} continue
    set xs {}
    set ys {}
    foreach pin [concat [$net getITerms] [$net getBTerms]] {
      set box [$pin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    if {$span > $max_span} {
      incr repaired
      continue
    }
    $net setDoNotTouch 1
    incr kept
  }
}
puts "slice nets kept whole: $kept, repaired: $repaired"

# The func mode holds scan_en and test_mode constant, and a constant net
# gets no wire estimate, so repair would leave their nets to the slices
# unbuffered (2.5 ns of slew at the far slices). Their case analysis is
# lifted for this repair, which then gives them a buffer tree. Later stages
# read the constraints afresh.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -case_ports
join_regions
check_supplies

write_stage $::env(FLOW_STAGE)
