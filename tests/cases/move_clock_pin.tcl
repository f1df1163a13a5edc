# Writes a copy of the placed database with the clk pin moved 40 um west along the south edge
read_db $::env(CHECK_DB)
set bterm [[ord::get_db_block] findBTerm clk]
foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    $bpin setPlacementStatus PLACED
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set xmin [expr {[$box xMin] - 40000}]
        set xmax [expr {[$box xMax] - 40000}]
        set ymin [$box yMin]
        set ymax [$box yMax]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer $xmin $ymin $xmax $ymax
    }
    $bpin setPlacementStatus $status
}
puts "moved clk 40 um west"
write_db $::env(MOVED_DB)
