# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by place
# ----------------------------------------------------------------------------
# The flops are cut by x into as many strips as chains, with equal counts.
# Each chain climbs the western half of its strip and comes down the eastern
# half, so both of its ends stay near the scan pins on the south edge.
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains $::env(FLOW_CHAINS)
set limit  $::env(FLOW_CHAIN_LENGTH)
if {[info exists ::env(FLOW_SYNCHRONIZERS)]} {
  set synchronizers $::env(FLOW_SYNCHRONIZERS)
} else {
  set synchronizers {}
}

proc is_synchronizer {name} {
  foreach pattern $::synchronizers {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Flops by place
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
# The chain count is fixed by the scan ports, so chains over the limit are
# still stitched; the floorplan check fails them
if {$length > $limit} {
  puts "scan_stitch: $count flops need chains of $length, over the limit of $limit"
}
set flops [lsort -integer -index 1 $flops]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set report [open $::build/$::env(FLOW_STAGE).chains w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $strip] / 2}]
  set up   [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order [lmap item [concat $up $down] { lindex $item 0 }]

  # a chain never ends on a synchronizer
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index > 0 && [is_synchronizer [[lindex $order $index] getName]]} {incr index -1} {}
  if {$index != $last} {
    set order [concat [lrange $order 0 [expr {$index - 1}]] [lrange $order [expr {$index + 1}] end] [list [lindex $order $index]]]
  }

  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in_$chain"]
    [$block findBTerm "scan_in\[$chain\]"] connect $source
  }
  foreach flop $order {
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $source
    }
    puts $report "$chain [$flop getName]"
  }

  # scan_out is tied low in the RTL: its tie leaves, and a buffer by the last flop drives it
  set port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$port getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$inst getMaster] getName]]} {
      set used 0
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $inst }
    }
  }
  set driver [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_driver_$chain"]
  [$driver findITerm A] connect $source
  [$driver findITerm Y] connect $out_net
  lassign [[lindex $order end] getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  puts "chain $chain: [llength $order] flops"
}
close $report

global_connect
check_supplies

write_stage $::env(FLOW_STAGE)
