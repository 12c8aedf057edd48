# ----------------------------------------------------------------------------
# port_buffers.tcl  Input ports' logic loads behind a buffer
# ----------------------------------------------------------------------------

# Repair may rebuild a port's net and leave logic on it, as it did with the
# scan heads on scan_in, so this runs after every stage's last repair.
# Clock ports are left to the tree, and hold delay cells count as buffers.
proc unbuffered_port_loads {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL" || [$port getName] in $clock_ports} continue
    set loads {}
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend loads [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      }
    }
    if {[llength $loads]} {
      dict set ports [$port getName] $loads
    }
  }
  return $ports
}

proc buffer_port_loads {} {
  set ports [unbuffered_port_loads]
  dict for {port loads} $ports {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $loads] -buffer_name port_buffer -net_name port_buffer
  }
  puts "ports buffered again: [dict size $ports]"
}
