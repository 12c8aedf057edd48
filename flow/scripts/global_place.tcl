# ----------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement and electrical repair
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)
read_constraints
set_layout_dont_use
# M1 holds the cells' own pins only, so signals route from M2 up
regexp {^M(\d+)-M(\d+)$} $::env(FLOW_LAYERS) -> lowest highest
set_routing_layers -signal M[expr {max(2, $lowest)}]-M$highest -clock M[expr {max(2, $lowest)}]-M$highest

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis shares one tie cell for each value across the whole design, which
# at the top drives the thousands of unused slice inputs. Each tied pin gets a
# tie cell of its own, which the placer then puts beside it.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density 0.65

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every port that switches gets a buffer of its own, so that no port meets
# logic directly and the neighbour's wire sees one known load
buffer_ports
estimate_parasitics -placement
repair_design
check_supplies

write_stage $::env(FLOW_STAGE)
