# ==========================================================================
# views_negative.tcl : routed database with one pin on the north edge
# ==========================================================================

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# adc_data[0] keeps its layer and size and moves 100 um along the north edge.
set bterm [$block findBTerm {adc_data[0]}]
set old   [lindex [$bterm getBPins] 0]
set box   [lindex [$old getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set depth [$box getDY]
set x     [expr {[$die xMin] + 100 * $dbu}]
odb::dbBPin_destroy $old
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $depth}] [$die yMax]
$pin setPlacementStatus PLACED

write_db $::env(NEGATIVE_DB)
