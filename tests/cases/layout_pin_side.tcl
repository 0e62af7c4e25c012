# Copy of a database with frame_sof moved to the west edge
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm frame_sof] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [$die xMin] $y [expr {[$die xMin] + $width}] [expr {$y + $height}]
write_db $::env(CASE_OUT)
