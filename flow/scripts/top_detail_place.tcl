# ----------------------------------------------------------------------------
# top_detail_place.tcl  Legal placement of the channel cells and its checks
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)
set ::SIGNOFF_MODE func
read_constraints
set_layout_dont_use

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -case_ports
source [file dirname [info script]]/top_region_join.tcl
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Port units inside their regions
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set outside 0
foreach region [$block getRegions] {
  set count 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr count
      set bbox [$inst getBBox]
      set inside 0
      foreach box [$region getBoundaries] {
        if {[$bbox xMin] >= [$box xMin] && [$bbox yMin] >= [$box yMin] && [$bbox xMax] <= [$box xMax] && [$bbox yMax] <= [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        incr outside
        if {$outside <= 10} { puts "outside region [$region getName]: [$inst getName]" }
      }
    }
  }
  puts [format "region %-16s %6d cells" [$region getName] $count]
}
if {$outside > 0} { error "$outside port cells lie outside their regions" }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_macros
check_supplies
check_constrained

write_stage $::env(FLOW_STAGE)
