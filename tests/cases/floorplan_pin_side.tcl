# an rgb pin moved to the south edge
set bterm [$block findBTerm rgb_valid]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[$db getTech] findLayer Metal4] 1000000 0 1000200 1000
$bpin setPlacementStatus PLACED
