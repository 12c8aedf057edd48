# ----------------------------------------------------------------------------
# detail_place.tcl  Legal placement and its checks
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)
read_constraints
set_layout_dont_use

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

# Setup only: hold waits for the clock tree
repair_timing -setup

# Repair may rebuild a port's net and leave logic on it, as it did with the
# scan heads on scan_in, so every such load goes behind a buffer again.
# Clock ports are left to the tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set rebuffered 0
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL" || [$port getName] in $clock_ports} continue
  set loads {}
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    }
  }
  if {[llength $loads]} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $loads] -buffer_name port_buffer -net_name port_buffer
    incr rebuffered
  }
}
puts "ports buffered again: $rebuffered"
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_macros
check_supplies
check_constrained

write_stage $::env(FLOW_STAGE)
