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
# clocked far from their flops. They join the register tree after it is built.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_clocks $pin [[$pin getNet] getName]
  $pin disconnect
}
puts "SRAM clock pins taken off: [expr {[llength $macro_clocks] / 2}]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Synthesis gives every gated group one ICGx1, which needs two or three
# buffer levels behind it. The tree may size and copy the gates instead,
# which took about 30 ps off the slow corner's insertion delay.
unset_dont_use {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
                ICGx4DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
layout_clock_tree $::env(FLOW_CLOCK_BUFFERS) $::env(FLOW_CLOCK_SKEW) $::env(FLOW_CLOCK_SLEW)
set_layout_dont_use

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest ungated leaf buffer, so it is clocked with the
# flops around it without loading their leaf.
proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set leaves {}
set visit [list [$block findNet clk] 0]
while {[llength $visit]} {
  set visit [lassign $visit net inverted]
  set feeds_flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set name [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|CKINV|INV)} $name]} {
      set out [output_of [$iterm getInst]]
      if {$out ne "" && [$out getNet] ne "NULL"} {
        lappend visit [$out getNet] [expr {[string match *INV* $name] ? !$inverted : $inverted}]
      }
    } elseif {[string match SDF* $name]} {
      set feeds_flops 1
    }
  }
  if {$feeds_flops && !$inverted} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [$driver getInst] [pin_point $driver]
    }
  }
}
puts "ungated leaf buffers: [expr {[llength $leaves] / 2}]"

set index 0
foreach {pin old_net} $macro_clocks {
  lassign [pin_point $pin] x y
  set best ""
  set best_distance 1e30
  foreach {leaf point} $leaves {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [output_of $buffer] connect $net
  $pin connect $net
  set macro_box [[$pin getInst] getBBox]
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    $buffer setLocation [expr {$x - 2000}] $y
  } else {
    $buffer setLocation [expr {$x + 1000}] $y
  }
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s clocked by %s from %s" [[$pin getInst] getName] [$buffer getName] [$feed getName]]
  incr index
}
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
