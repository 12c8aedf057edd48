# ----------------------------------------------------------------------------
# scan_order.tcl  Scan chains stitched again in clock cluster order
# ----------------------------------------------------------------------------
# A scan hop between registers of two clock clusters sees their skew and the
# derate of both branches below the split, and most such hops missed hold at
# FF. The registers are therefore taken cluster by cluster along a serpentine
# of columns, and the chains are cut from that order with the lengths the
# stitch stage gave them. Chain heads, compactors and scan pins stay as they
# are, so the chain report keeps its lengths.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set chains $::env(FLOW_CHAINS)
set ratio  [expr {$chains / $::env(FLOW_SCAN_PORTS)}]

# The next scan pin behind a net, through the buffers and inverter pairs
# that repair put on it: {SI pin} of the next flop, or {pin} of a compactor
proc scan_next {net} {
  set visit [list $net 0]
  set found {}
  while {[llength $visit]} {
    set visit [lassign $visit net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        if {!$inverted} { lappend found $iterm }
      } elseif {[regexp {^scan_(compactor|out_driver)_} [$inst getName]]} {
        if {!$inverted} { lappend found $iterm }
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend visit $out [expr {[string match INV* $master] ? !$inverted : $inverted}]
        }
      }
    }
  }
  return $found
}

proc flop_place {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
# The stitch report names each chain's flops in shift order. Repair may have
# removed a head buffer or buffered a hop since, so each chain's source is the
# net at its first flop's SI, and its end the compactor pin behind its last.
set stitched {}
set report [open $::build/6_stitch.chains]
while {[gets $report line] >= 0} {
  lassign $line chain group name
  dict lappend stitched $chain $name
}
close $report
set lengths {}
set heads {}
set tails {}
set members {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set names [dict get $stitched $chain]
  foreach name $names {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} { error "scan_order: chain $chain lost $name" }
    lappend members $flop
  }
  lappend lengths [llength $names]
  lappend heads [[[$block findInst [lindex $names 0]] findITerm SI] getNet]
  set ends [scan_next [[[$block findInst [lindex $names end]] findITerm QN] getNet]]
  if {[llength $ends] != 1 || [[$ends getMTerm] getName] eq "SI"} {
    error "scan_order: chain $chain does not end on one compactor pin"
  }
  lappend tails $ends
}

# ----------------------------------------------------------------------------
# Order: clusters along a serpentine of columns
# ----------------------------------------------------------------------------
# Sixteen columns, up in the even ones and down in the odd ones
set columns 16
set column_width [expr {double([$core dx]) / $columns}]
set clusters {}
foreach flop $members {
  dict lappend clusters [[[$flop findITerm CLK] getNet] getName] $flop
}
set ranked {}
dict for {name flops} $clusters {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    lassign [flop_place $flop] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  set x [expr {$x / [llength $flops]}]
  set y [expr {$y / [llength $flops]}]
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $column_width))}]
  lappend ranked [list $column [expr {$column % 2 ? -$y : $y}] $name]
}
set order {}
set last [list [$core xMin] [$core yMin]]
foreach item [lsort -integer -index 0 [lsort -real -index 1 $ranked]] {
  # nearest neighbour inside the cluster, from where the last one ended
  set left [dict get $clusters [lindex $item 2]]
  while {[llength $left]} {
    set best 0
    set best_distance 1e30
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [flop_place [lindex $left $index]] x y
      set distance [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set flop [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $flop
    set last [flop_place $flop]
  }
}

# ----------------------------------------------------------------------------
# Stitch again
# ----------------------------------------------------------------------------
set report [open $::build/$::env(FLOW_STAGE).chains w]
set first 0
set hops 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set part [lrange $order $first [expr {$first + [lindex $lengths $chain] - 1}]]
  incr first [lindex $lengths $chain]
  set source [lindex $heads $chain]
  set previous ""
  foreach flop $part {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $source
    set clock [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $clock ne $previous} { incr hops }
    set previous $clock
    set source [[$flop findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $source
    }
    puts $report "$chain [expr {$chain / $ratio}] [$flop getName]"
  }
  set tail [lindex $tails $chain]
  $tail disconnect
  $tail connect $source
}
close $report

# Buffers and nets that served only the old hops
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [$out getSigType] eq "CLOCK"} continue
    if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set again 1
    }
  }
}
foreach net [$block getNets] {
  if {[string match *_scan [$net getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    [lindex [$net getITerms] 0] disconnect
    odb::dbNet_destroy $net
  }
}
puts "scan order: [llength $order] flops in [dict size $clusters] clusters, $hops hops between clusters, $removed buffers of old hops removed"
