# ----------------------------------------------------------------------------
# macro_overlap.tcl  Moves one SRAM onto its pair partner
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? $inst : [continue]} }]
lassign [[lindex $macros 0] getLocation] x y
set moved [lindex $macros 1]
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 2000}] $y
$moved setPlacementStatus FIRM
