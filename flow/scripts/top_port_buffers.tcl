# ----------------------------------------------------------------------------
# top_port_buffers.tcl  A buffer at each switching port pin
# ----------------------------------------------------------------------------
# Sourced by top_global_place.tcl after global placement. An input port gets
# a buffer that drives all of its loads, unless they are all buffers or
# inverters already, and an output port a buffer of its own behind its
# driver. Each buffer stands just inside the die edge at its pin, so that the
# wire outside the buffer is the pin's alone. The scan enable and test mode
# are buffered too: they stand still within a mode but switch between them.
# Clock ports get their tree, and tied outputs never switch.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set port_buffer_cell BUFx4f_ASAP7_75t_L
set port_inset [expr {round(1.0 * $dbu)}]

proc is_buffer_master {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Just inside the die edge nearest the pin, in um
proc inside_pin {bterm} {
  upvar #0 die die dbu dbu port_inset inset
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list [expr {$x - [$die xMin]}] [expr {[$die xMax] - $x}] [expr {$y - [$die yMin]}] [expr {[$die yMax] - $y}]]
  switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set x [expr {[$die xMin] + $inset}] }
    1 { set x [expr {[$die xMax] - $inset}] }
    2 { set y [expr {[$die yMin] + $inset}] }
    3 { set y [expr {[$die yMax] - $inset}] }
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set input_buffers 0
set output_buffers 0
set skipped 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
  set name [$bterm getName]
  if {$name in {clk pclk}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue

  if {[$bterm getIoType] eq "INPUT"} {
    set plain 1
    foreach iterm $iterms {
      if {![is_buffer_master [[$iterm getInst] getMaster]]} { set plain 0 }
    }
    if {$plain} {
      incr skipped
      continue
    }
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -location [inside_pin $bterm] \
      -buffer_name port_in -net_name port_in
    incr input_buffers
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {[string match TIE* [$master getName]]} continue
    if {[is_buffer_master $master] && [llength $iterms] == 1} {
      incr skipped
      continue
    }
    insert_buffer -buffer_cell $port_buffer_cell -load_pins [get_ports $name] -location [inside_pin $bterm] \
      -buffer_name port_out -net_name port_out
    incr output_buffers
  }
}
puts "port buffers: $input_buffers on inputs, $output_buffers on outputs, $skipped ports already behind a buffer"
