# ----------------------------------------------------------------------------
# scan_swap.tcl  Replace each flop with its scan twin
# ----------------------------------------------------------------------------
# DFFHQN becomes SDFH of the same drive and flavour. The masters differ in
# pins, so each flop is rebuilt under its own name on the same nets.
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
    lappend flops $inst $drive $flavour
  }
}
foreach {inst drive flavour} $flops {
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
  }
  [$twin findITerm SE] connect $scan_enable
}
puts "scan flops: [expr {[llength $flops] / 3}]"

# ----------------------------------------------------------------------------
# Test enables of the clock gates
# ----------------------------------------------------------------------------
# Synthesis ties the test enable of each clock gate that it infers low, and
# those gates would stop their flops' shift whenever the functional enable is
# low. Their test enables move to scan_en, which is 0 in functional mode.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $scan_enable} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
  }
  if {$driver eq "" || ![string match TIELO* [$driver getName]]} {
    error "clock gate [$inst getName] takes its test enable from [$net getName], neither scan_en nor a low tie"
  }
  $pin disconnect
  $pin connect $scan_enable
  incr gates
}
puts "clock gates moved to scan_en: $gates"

# The SI pins stay open until the chains are stitched by location
global_connect
check_supplies

write_stage $::env(FLOW_STAGE)
