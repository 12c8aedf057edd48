# ----------------------------------------------------------------------------
# clock_clusters.tcl  Clock gates and leaf buffers by register cluster
# ----------------------------------------------------------------------------
# Every register hangs on a cluster driver beside it, and the tree builder
# then joins the drivers to the clock pin. Measured trunks of the flow's own,
# an H-tree of wide M5 and M6 wires with buffered taps, reached their taps no
# sooner than the tree builder reached the drivers (run slice-route-2).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]

# ----------------------------------------------------------------------------
# Leaf clusters
# ----------------------------------------------------------------------------
# Each clock gate's registers, and the ungated registers, are cut by place
# into clusters of at most FLOW_CLOCK_CLUSTER. A cluster is driven by one
# cell beside it: a copy of its gate, or a buffer for ungated registers. The
# gates' own trees would otherwise be built one by one, unbalanced, and up to
# five levels deep behind the large ones.
set cluster_size $::env(FLOW_CLOCK_CLUSTER)
set gate_master  [[ord::get_db] findMaster $::env(FLOW_CLOCK_GATE)]
set leaf_master  [[ord::get_db] findMaster $::env(FLOW_CLOCK_LEAF)]

proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Halves along the longer side until no part is larger than the cluster
proc cluster_split {iterms} {
  if {[llength $iterms] <= $::cluster_size} { return [list $iterms] }
  set places [lmap iterm $iterms { list $iterm {*}[pin_place $iterm] }]
  set xs [lmap place $places { lindex $place 1 }]
  set ys [lmap place $places { lindex $place 2 }]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap place [lsort -real -index $index $places] { lindex $place 0 }]
  set middle [expr {[llength $sorted] / 2}]
  concat [cluster_split [lrange $sorted 0 $middle-1]] [cluster_split [lrange $sorted $middle end]]
}

proc cluster_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [pin_place $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc cluster_place {inst centre} {
  lassign $centre x y
  $inst setLocation [expr {round($x * $::dbu - [[$inst getMaster] getWidth] / 2)}] \
    [expr {round($y * $::dbu - [[$inst getMaster] getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Every clock gate, nested ones too, is sized and copied. A copy takes the
# clock from the net that feeds its original.
set gates [lmap inst [$block getInsts] { if {[string match ICG* [[$inst getMaster] getName]]} { set inst } else continue }]
foreach inst $gates {
  set gate_net [[$inst findITerm GCLK] getNet]
  if {$gate_net eq "NULL"} continue
  set loads [lmap load [$gate_net getITerms] { if {[$load isInputSignal]} { set load } else continue }]
  set parts [cluster_split $loads]
  $inst swapMaster $gate_master
  cluster_place $inst [cluster_centre [lindex $parts 0]]
  set copy 0
  foreach part [lrange $parts 1 end] {
    incr copy
    set name [$inst getName]_copy$copy
    set clone [odb::dbInst_create $block $gate_master $name]
    foreach pin {ENA SE CLK} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach load $part {
      $load disconnect
      $load connect $net
    }
    cluster_place $clone [cluster_centre $part]
  }
}

# Gates and registers on the clock itself
set drivers {}
set free {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend drivers $iterm
  } else {
    lappend free $iterm
  }
}

# Ungated registers behind buffers of their own
set index 0
foreach part [cluster_split $free] {
  set buffer [odb::dbInst_create $block $leaf_master clk_leaf_$index]
  set net [odb::dbNet_create $block clk_leaf_${index}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach load $part {
    $load disconnect
    $load connect $net
  }
  cluster_place $buffer [cluster_centre $part]
  lappend drivers [$buffer findITerm A]
  incr index
}

# SRAMs, each behind a buffer beside its clock pin
set index 0
foreach pin $macro_clocks {
  set buffer [odb::dbInst_create $block $leaf_master clk_sram_$index]
  set net [odb::dbNet_create $block clk_sram_${index}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$pin getBBox]
  set macro_box [[$pin getInst] getBBox]
  if {[$box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] / double($dbu) - 1.0}]
  } else {
    set x [expr {[$macro_box xMax] / double($dbu) + 1.0}]
  }
  cluster_place $buffer [list $x [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  lappend drivers [$buffer findITerm A]
  incr index
}

# ----------------------------------------------------------------------------
# Drivers on the clock
# ----------------------------------------------------------------------------
foreach iterm $drivers {
  if {[$iterm getNet] ne $clock_net} {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $clock_net
  }
}
puts "clock clusters: [llength $drivers] drivers"
detailed_placement
