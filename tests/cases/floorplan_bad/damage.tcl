# a west-column SRAM turned with its pins to the edge, one port moved to the north edge, and a
# supply strap on M7
set sram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    set sram $inst
    break
  }
}
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setPlacementStatus FIRM

set port [$block findBTerm "scan_in\[0\]"]
set pin [lindex [$port getBPins] 0]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
set die [$block getDieArea]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer 20000 [expr {[$die yMax] - 96}] 20024 [$die yMax]
$pin setPlacementStatus PLACED

# a supply strap on M7, above the slice's supply limit
set supply [$block findNet VDD]
set strap [odb::dbSWire_create $supply ROUTED]
odb::dbSBox_create $strap [[$block getTech] findLayer M7] 2000 2000 40000 2400 STRIPE
