# ----------------------------------------------------------------------------
# top_scan_stitch.tcl  Top scan chains by clock domain and place
# ----------------------------------------------------------------------------
# Every flop of the top is traced to its clock port. Each domain's flops are
# ordered by their angle about the die centre and cut into its chains, so a
# chain follows one stretch of the channel ring. A domain with more chains
# than scan pin pairs gets the slice's compressor: neighbouring chains form a
# group behind one pin pair, with an XOR spreader at their heads and an XOR
# compactor at their ends.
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

# ----------------------------------------------------------------------------
# Scan cells and nets
# ----------------------------------------------------------------------------
# A chain never ends on the first stage of a synchronizer
proc is_first_stage {inst} {
  string match {*.meta*} [$inst getName]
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

proc new_cell {master name} {
  odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name
}

# scan_out is tied low in the RTL: its tie goes, and a buffer at (x, y) drives it
proc drive_scan_out {bit source x y} {
  set out_net [[[ord::get_db_block] findBTerm "scan_out\[$bit\]"] getNet]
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
  set driver [new_cell BUFx2_ASAP7_75t_L "scan_out_driver_$bit"]
  [$driver findITerm A] connect $source
  [$driver findITerm Y] connect $out_net
  place_at $driver $x $y
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set report [open $::build/$::env(FLOW_STAGE).chains w]
set over 0
set xors 0
set buffers 0
foreach {port first pins chains} $::env(FLOW_TOP_CHAINS) {
  if {![dict exists $domains $port]} { error "no scan flops in the $port domain" }
  if {$chains % $pins} { error "$chains $port chains do not split evenly over $pins scan pin pairs" }
  set ratio [expr {$chains / $pins}]
  if {$ratio > $pins} { error "$ratio $port chains per scan pin pair need more than $pins scan inputs to spread" }
  set flops [lsort -real -index 1 [dict get $domains $port]]
  dict unset domains $port
  set count    [llength $flops]
  set shortest [expr {$count / $chains}]
  set longer   [expr {$count % $chains}]
  set tails    {}

  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set group  [expr {$chain / $ratio}]
    set member [expr {$chain % $ratio}]
    set pin    [expr {$first + $group}]
    set length [expr {$shortest + ($chain < $longer)}]
    set order  [lmap item [lrange $flops $start [expr {$start + $length - 1}]] { lindex $item 0 }]
    incr start $length

    # Odd members run backwards, so that a pair's chain ends meet at its compactor
    if {$member % 2} { set order [lreverse $order] }

    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index > 0 && [is_first_stage [lindex $order $index]]} {incr index -1} {}
    if {$index != $last} {
      set order [concat [lrange $order 0 [expr {$index - 1}]] [lrange $order [expr {$index + 1}] end] [list [lindex $order $index]]]
    }

    # Member j of a group loads scan_in[g] XOR scan_in[g+j], as in the slice,
    # so that no two chains of a group hold the same data
    if {$ratio == 1} {
      set source [scan_input $pin]
    } else {
      if {$member == 0} {
        set head [new_cell BUFx2_ASAP7_75t_L "scan_head_${port}_$chain"]
        incr buffers
      } else {
        set head [new_cell XOR2x2_ASAP7_75t_L "scan_head_${port}_$chain"]
        [$head findITerm B] connect [scan_input [expr {$first + ($group + $member) % $pins}]]
        incr xors
      }
      [$head findITerm A] connect [scan_input $pin]
      set source [odb::dbNet_create $block "scan_head_${port}_${chain}_out"]
      [$head findITerm Y] connect $source
      place_at $head {*}[[lindex $order 0] getLocation]
    }

    foreach flop $order {
      [$flop findITerm SI] connect $source
      set source [output_net $flop QN]
      puts $report "$pin $port $chain [$flop getName]"
    }
    dict lappend tails $group [list $source {*}[[lindex $order end] getLocation]]

    puts [format "chain %2d %-5s %5d flops, pin %d, member %d" $chain $port [llength $order] $pin $member]
    if {[llength $order] > $limit} {
      incr over
      puts "chain $chain of $port holds [llength $order] flops, over the limit of $limit"
    }
  }

  # Compactor levels pair the group's chain ends with XOR2 cells placed between them
  for {set group 0} {$group < $pins} {incr group} {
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
        set xor [new_cell XOR2x2_ASAP7_75t_L "scan_compactor_${port}_${group}_$xors"]
        [$xor findITerm A] connect $left_net
        [$xor findITerm B] connect $right_net
        set net [odb::dbNet_create $block "scan_compactor_${port}_${group}_${xors}_out"]
        [$xor findITerm Y] connect $net
        set x [expr {($left_x + $right_x) / 2}]
        set y [expr {($left_y + $right_y) / 2}]
        place_at $xor $x $y
        lappend next [list $net $x $y]
        incr xors
      }
      set level $next
    }
    drive_scan_out [expr {$first + $group}] {*}[lindex $level 0]
    incr buffers
  }
  puts "$port: $count flops in $chains chains of $shortest to [expr {$shortest + ($longer > 0)}] behind $pins scan pin pairs"
}
close $report
if {[dict size $domains] > 0} { error "scan flops of no chain: clocks [dict keys $domains]" }
puts "scan compression: $xors XOR2 cells and $buffers buffers"

# Chains over the length limit are kept and stitched, so the layout goes on,
# and the scan target check fails on them
if {$over > 0} { puts "WARNING: $over chains over the limit of $limit flops" }

global_connect
check_supplies

write_stage $::env(FLOW_STAGE)
