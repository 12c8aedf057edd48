# ----------------------------------------------------------------------------
# clock_tree.tcl  Clock tree of the slice and post-tree repair
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)
read_constraints
set_layout_dont_use
regexp {^M(\d+)-M(\d+)$} $::env(FLOW_LAYERS) -> lowest highest
set_routing_layers -signal M[expr {max(2, $lowest)}]-M$highest -clock M[expr {max(2, $lowest)}]-M$highest

# The platform takes clock wires at 51 ohm/um, and the tree's long wires run
# on M5 at 19 ohm/um, so its estimate would over-buffer the trunk
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins off
# ----------------------------------------------------------------------------
# The tree builder would put the five SRAMs on a macro branch of their own,
# clocked far from their flops. Each gets a leaf buffer of its own in the
# trunk script instead, which the tree then balances with the flops' leaves.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_clocks $pin
  $pin disconnect
}
puts "SRAM clock pins taken off: [llength $macro_clocks]"

# ----------------------------------------------------------------------------
# Register clusters
# ----------------------------------------------------------------------------
source [file dirname [info script]]/clock_clusters.tcl

# ----------------------------------------------------------------------------
# Scan chains in cluster order
# ----------------------------------------------------------------------------
source [file dirname [info script]]/scan_order.tcl

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# From the pin to the cluster drivers only. The nets behind the drivers stay
# as the cluster script made them.
layout_leaf_trees clk $::env(FLOW_CLOCK_BUFFERS) $::env(FLOW_CLOCK_SKEW) $::env(FLOW_CLOCK_SLEW)

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Repair with the tree built
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree gives one
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_clocks $::env(FLOW_STAGE).pre_repair

repair_design
repair_timing -setup
# Hold delay cells are barred from placement's repair, but one of them
# replaces a chain of three or four small buffers on a scan hop
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)
set_layout_dont_use
source [file dirname [info script]]/port_buffers.tcl
buffer_port_loads
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_supplies
check_constrained
report_stage $::env(FLOW_STAGE)

write_stage $::env(FLOW_STAGE)
