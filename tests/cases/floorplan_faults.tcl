# Planted faults for the floorplan check, applied to a good placed database before it is judged

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# A bank whose pins face away from its channel
set bank [lindex [lmap inst [$block getInsts] {
    expr {[string match *u_bank0.* [$inst getName]] && [[$inst getMaster] isBlock] ? $inst : [continue]}
}] 0]
set before [$bank getBBox]
set x0 [$before xMin]
set y0 [$before yMin]
$bank setPlacementStatus PLACED
$bank setOrient R0
lassign [$bank getLocation] x y
set after [$bank getBBox]
$bank setLocation [expr {$x + $x0 - [$after xMin]}] [expr {$y + $y0 - [$after yMin]}]
$bank setPlacementStatus FIRM

# A cell moved onto the row grid inside that bank's halo, one row above the bank
set cell [lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] isCore] ? $inst : [continue]} }] 0]
set box [$bank getBBox]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row [$site getHeight]
set column [$site getWidth]
$cell setLocation [expr {[$core xMin] + ([$box xMin] - [$core xMin]) / $column * $column + 100 * $column}] \
    [expr {[$core yMin] + (([$box yMax] - [$core yMin]) / $row + 1) * $row}]

# Two uplink pads exchanged on the south side
set first [$block findInst u_pad_ul2_data_0.u_cell]
set second [$block findInst u_pad_ul2_data_1.u_cell]
lassign [$first getLocation] first_x first_y
lassign [$second getLocation] second_x second_y
foreach pad [list $first $second] {
    $pad setPlacementStatus PLACED
}
$first setLocation $second_x $second_y
$second setLocation $first_x $first_y

# Signal routing allowed on one layer less
$block setMaxRoutingLayer [expr {[$block getMaxRoutingLayer] - 1}]

# A port register moved from its pad to the middle of the core, on the row grid
set region [lindex [$block getRegions] 0]
set stray [lindex [[lindex [$region getGroups] 0] getInsts] 0]
$stray setLocation [expr {[$core xMin] + ([$core xMax] - [$core xMin]) / 2 / $column * $column}] \
    [expr {[$core yMin] + ([$core yMax] - [$core yMin]) / 2 / $row * $row}]
