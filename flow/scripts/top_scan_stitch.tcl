# ----------------------------------------------------------------------------
# top_scan_stitch.tcl  Top scan chains by clock domain and place
# ----------------------------------------------------------------------------
# Every flop of the top is traced to its clock port. Each domain's flops are
# ordered by their angle about the die centre and cut into its chains, so a
# chain follows one stretch of the channel ring.
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)

set block [ord::get_db_block]
set db    [ord::get_db]
set limit $::env(FLOW_CHAIN_LENGTH)

# ----------------------------------------------------------------------------
# Clock domain of a flop
# ----------------------------------------------------------------------------
# Up through clock gates and buffers to the port that drives the tree
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Flops by domain and angle
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} { error "no clock port found for [$inst getName]" }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst [expr {atan2($y - $centre_y, $x - $centre_x)}]]
}

# A chain never ends on the first stage of a synchronizer
proc is_first_stage {inst} {
  string match {*.meta*} [$inst getName]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set report [open $::build/$::env(FLOW_STAGE).chains w]
set over 0
foreach {port first chains} $::env(FLOW_TOP_CHAINS) {
  if {![dict exists $domains $port]} { error "no scan flops in the $port domain" }
  set flops [lsort -real -index 1 [dict get $domains $port]]
  dict unset domains $port
  set count  [llength $flops]
  set length [expr {($count + $chains - 1) / $chains}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set pin   [expr {$first + $chain}]
    set order [lmap item [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] { lindex $item 0 }]
    set last  [expr {[llength $order] - 1}]
    for {set index $last} {$index > 0 && [is_first_stage [lindex $order $index]]} {incr index -1} {}
    if {$index != $last} {
      set order [concat [lrange $order 0 [expr {$index - 1}]] [lrange $order [expr {$index + 1}] end] [list [lindex $order $index]]]
    }

    set source [[$block findBTerm "scan_in\[$pin\]"] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_in_$pin"]
      [$block findBTerm "scan_in\[$pin\]"] connect $source
    }
    foreach flop $order {
      [$flop findITerm SI] connect $source
      set source [[$flop findITerm QN] getNet]
      puts $report "$pin $port [$flop getName]"
    }

    # scan_out is tied low in the RTL: its tie goes, and a buffer by the last flop drives it
    set out_net [[$block findBTerm "scan_out\[$pin\]"] getNet]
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
    set driver [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_driver_$pin"]
    [$driver findITerm A] connect $source
    [$driver findITerm Y] connect $out_net
    lassign [[lindex $order end] getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED

    puts [format "chain %2d %-5s %5d flops" $pin $port [llength $order]]
    if {[llength $order] > $limit} {
      incr over
      puts "chain $pin holds [llength $order] flops, over the limit of $limit"
    }
  }
}
close $report
if {[dict size $domains] > 0} { error "scan flops of no chain: clocks [dict keys $domains]" }

# Chains over the length limit are kept and stitched, so the layout goes on,
# and the scan target check fails on them
if {$over > 0} { puts "WARNING: $over chains over the limit of $limit flops" }

global_connect
check_supplies

write_stage $::env(FLOW_STAGE)
