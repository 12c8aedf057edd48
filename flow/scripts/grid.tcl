# ----------------------------------------------------------------------------
# grid.tcl  Power grid: rails, straps and SRAM grids
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# M1 and M2 rails on every row, M5 straps on a 2.7 um pitch and M6 straps on
# 5.4 um. The top level joins the M6 straps from M7.
set strap_pitch 5.4
set strap_offset 0.513
define_pdn_grid -name core -voltage_domains CORE -pins {M6}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $strap_offset

# Denser M6 where the drop peaks. Extra straps fall midway between the
# regular ones, beside the inner edge (its top quarter, where the clock
# trunk meets the scanners and the merge funnels) and across the parse-state
# SRAM, whose 6 um height would otherwise see one strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_height [expr {[$core dy] / double($dbu)}]
proc band_straps {from to} {
  set first [expr {ceil(($from - $::strap_offset - $::strap_pitch / 2) / $::strap_pitch)}]
  set last [expr {floor(($to - $::strap_offset - $::strap_pitch / 2) / $::strap_pitch)}]
  set offset [expr {$::strap_offset + $::strap_pitch / 2 + $first * $::strap_pitch}]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::strap_pitch -offset $offset \
    -number_of_straps [expr {int($last - $first) + 1}]
}
band_straps [expr {0.75 * $core_height}] [expr {$core_height - 1.0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    set box [$inst getBBox]
    band_straps [expr {([$box yMin] - [$core yMin]) / double($dbu) - 2.0}] [expr {([$box yMax] - [$core yMin]) / double($dbu) + 2.0}]
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# The SRAMs' supply pins are M4 bars across the macro. M5 straps over each
# macro tie them to the M6 straps that cross it. The parse-state SRAM's bars
# get a strap every 1.08 um, because its whole current enters the grid over
# them.
define_pdn_grid -name sram -macro -cells {fakeram_256x128} -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

define_pdn_grid -name parse_state -macro -cells {fakeram7_64x28} -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid parse_state -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid parse_state -layers {M4 M5}
add_pdn_connect -grid parse_state -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_stage $::env(FLOW_STAGE)
