# a damaged copy of the floorplan in memory: check_floorplan must fail on each of these
set block [ord::get_db_block]

# a histogram macro of the second north row turned back to R0, so its pins face the core edge
set bank [lindex [mds_macros sw] 2]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM

# a read-channel pin moved to the north edge
set pin [lindex [[$block findBTerm {rc_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set die [$block getDieArea]
odb::dbBox_create $pin $layer 100000 [expr {[$die yMax] - 600}] 100200 [$die yMax]

# a signal routed on TopMetal2
set wire [odb::dbSWire_create [[$block findBTerm irq] getNet] ROUTED]
odb::dbSBox_create $wire [[[ord::get_db] getTech] findLayer TopMetal2] 500000 500000 560000 502000 STRIPE
