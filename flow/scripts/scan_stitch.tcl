# ----------------------------------------------------------------------------
# scan_stitch.tcl  Compressed scan chains stitched by place
# ----------------------------------------------------------------------------
# The flops are cut by x into as many strips as internal chains, with counts
# that differ by one at most. Each chain climbs the western half of its strip
# and comes down the eastern half, so both of its ends stay near the scan pins
# on the south edge. Neighbouring chains form a group behind one scan pin pair.
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains $::env(FLOW_CHAINS)
set ports  $::env(FLOW_SCAN_PORTS)
set limit  $::env(FLOW_CHAIN_LENGTH)
if {[info exists ::env(FLOW_SYNCHRONIZERS)]} {
  set synchronizers $::env(FLOW_SYNCHRONIZERS)
} else {
  set synchronizers {}
}
if {$chains % $ports} {
  error "scan_stitch: $chains chains do not split evenly over $ports scan pin pairs"
}
set ratio [expr {$chains / $ports}]
if {$ratio > $ports} {
  error "scan_stitch: $ratio chains per scan pin pair need more than $ports scan inputs to spread"
}

proc is_synchronizer {name} {
  foreach pattern $::synchronizers {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan_input {bit} {
  set port [[ord::get_db_block] findBTerm "scan_in\[$bit\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_in_$bit"]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    [$inst findITerm $pin] connect $net
  }
  return $net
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
set shortest [expr {$count / $chains}]
set longer   [expr {$count % $chains}]
# The chain count is fixed by the settings, so chains over the limit are
# still stitched; the floorplan check fails them
if {$shortest + ($longer > 0) > $limit} {
  puts "scan_stitch: $count flops need chains of [expr {$shortest + ($longer > 0)}], over the limit of $limit"
}
set flops [lsort -integer -index 1 $flops]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set report [open $::build/$::env(FLOW_STAGE).chains w]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set group [expr {$chain / $ratio}]
  set length [expr {$shortest + ($chain < $longer)}]
  set strip [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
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

  # Member j of group g loads scan_in[g] XOR scan_in[g+j] in place of a plain
  # broadcast, so that no two chains hold the same data and a flush through
  # equal chains does not compact to a constant
  set member [expr {$chain % $ratio}]
  if {$member == 0} {
    set head [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_head_$chain"]
  } else {
    set head [odb::dbInst_create $block [$db findMaster XOR2x2_ASAP7_75t_L] "scan_head_$chain"]
    [$head findITerm B] connect [scan_input [expr {($group + $member) % $ports}]]
  }
  [$head findITerm A] connect [scan_input $group]
  set source [odb::dbNet_create $block "scan_head_${chain}_out"]
  [$head findITerm Y] connect $source
  place_at $head {*}[[lindex $order 0] getLocation]

  foreach flop $order {
    [$flop findITerm SI] connect $source
    set source [output_net $flop QN]
    puts $report "$chain $group [$flop getName]"
  }
  dict lappend tails $group [list $source {*}[[lindex $order end] getLocation]]
  puts "chain $chain: [llength $order] flops, group $group, member $member"
}
close $report

# ----------------------------------------------------------------------------
# Compactors
# ----------------------------------------------------------------------------
# Each level pairs the group's chain ends with XOR2 cells placed between them,
# so four chains take two levels and three cells.
set xors 0
for {set group 0} {$group < $ports} {incr group} {
  set level [dict get $tails $group]
  while {[llength $level] > 1} {
    set next {}
    foreach {left right} $level {
      if {$right eq ""} {
        lappend next $left
        continue
      }
      lassign $left  left_net  left_x  left_y
      lassign $right right_net right_x right_y
      set xor [odb::dbInst_create $block [$db findMaster XOR2x2_ASAP7_75t_L] "scan_compactor_${group}_$xors"]
      [$xor findITerm A] connect $left_net
      [$xor findITerm B] connect $right_net
      set net [odb::dbNet_create $block "scan_compactor_${group}_${xors}_out"]
      [$xor findITerm Y] connect $net
      set x [expr {($left_x + $right_x) / 2}]
      set y [expr {($left_y + $right_y) / 2}]
      place_at $xor $x $y
      lappend next [list $net $x $y]
      incr xors
    }
    set level $next
  }
  lassign [lindex $level 0] source x y

  # scan_out is tied low in the RTL: its tie leaves, and a buffer by the compactor drives it
  set port [$block findBTerm "scan_out\[$group\]"]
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
  set driver [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_driver_$group"]
  [$driver findITerm A] connect $source
  [$driver findITerm Y] connect $out_net
  place_at $driver $x $y
}
puts "scan compression: $chains chains of $shortest to [expr {$shortest + ($longer > 0)}] flops, $ports inputs and outputs, $xors XOR2 cells in the compactors"

global_connect
check_supplies

write_stage $::env(FLOW_STAGE)
