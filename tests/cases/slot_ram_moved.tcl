# A copy of a partition's database with the slot SRAM of texel 1 moved one row up, as an ECO
# that moved a macro would leave it. The frozen-macros check must fail on that macro alone.
# environment: CASE_IN (database), CASE_OUT (the copy)
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CASE_IN)
set block [[$db getChip] getBlock]
set moved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *slot_ram_1* [$inst getName]]} { lappend moved $inst }
}
if {[llength $moved] != 1} { error "expected one slot SRAM of texel 1, found [llength $moved]" }
set inst [lindex $moved 0]
lassign [$inst getLocation] x y
set row [[lindex [$block getRows] 0] getSite]
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + [$row getHeight]}]
$inst setPlacementStatus FIRM
puts "moved [$inst getName] from $y to [expr {$y + [$row getHeight]}]"
odb::write_db $db $::env(CASE_OUT)
