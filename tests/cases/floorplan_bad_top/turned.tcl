# the second slice mirrored, fg_valid moved to the north edge on M8, and chain 3's scan output renamed
set slice [$block findInst u_slice1]
$slice setPlacementStatus PLACED
$slice setOrient MY
$slice setPlacementStatus FIRM

set port [$block findBTerm fg_valid]
set pin [lindex [$port getBPins] 0]
set die [$block getDieArea]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin [[$block getTech] findLayer M8] 20000 [expr {[$die yMax] - 400}] 20400 [$die yMax]
$pin setPlacementStatus PLACED

[$block findBTerm "scan_out\[3\]"] rename scan_out_spare
