# ----------------------------------------------------------------------------
# check_constraints.tcl  Constraints of a stage read and checked alone
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)
read_constraints
check_constrained
puts "constraints: every endpoint constrained, every query matched"
