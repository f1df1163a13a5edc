# Writes a copy of the floorplan with the same core area at an aspect of 0.7, taller than wide
read_db $::env(OWN_FLOORPLAN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set margin [expr {double([$core xMin] - [$die xMin]) / $dbu}]
set area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set height [expr {sqrt($area / 0.7)}]
set width [expr {$area / $height}]
initialize_floorplan \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] \
    -site $::env(PLACE_SITE)
write_db $::env(BAD_DB)
