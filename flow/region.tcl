# Switched region fence

# Fence group 1 and the ports 4 to 7 zone, leaving the east strip outside
set region [odb::dbRegion_create $block $region_name]
odb::dbBox_create $region [expr {round($fence_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round($fence_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
$region setRegionType EXCLUSIVE
set region_group [odb::dbGroup_create $region $region_name]

# Put the region's cells into the fence
set region_cell_count 0
foreach inst [$block getInsts] {
    if {[regexp $region_pattern [$inst getName]]} {
        $region_group addInst $inst
        incr region_cell_count
    }
}
if {$region_cell_count == 0} {
    error "floorplan: no instance matches $region_pattern"
}
puts [format "Fence %s at x %.3f to %.3f um holds %d instances" $region_name $fence_x0 $fence_x1 $region_cell_count]

# Split the rows at the fence, with a gap on the always-on side so that
# the rails of the two supplies never touch
set site_dbu [$site getWidth]
set cut_points [list \
    [list [expr {round(($fence_x0 - $domain_gap) * $dbu)}] [expr {round($fence_x0 * $dbu)}]] \
    [list [expr {round($fence_x1 * $dbu)}] [expr {round(($fence_x1 + $domain_gap) * $dbu)}]]]
set row_index 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set row_orient [$row getOrient]
    set start [$box xMin]
    set end [$box xMax]
    odb::dbRow_destroy $row
    set pieces {}
    foreach cut $cut_points {
        lappend pieces [list $start [lindex $cut 0]]
        set start [lindex $cut 1]
    }
    lappend pieces [list $start $end]
    foreach piece $pieces {
        lassign $piece x0 x1
        set sites [expr {($x1 - $x0) / $site_dbu}]
        odb::dbRow_create $block row_$row_index $site $x0 $row_y $row_orient HORIZONTAL $sites $site_dbu
        incr row_index
    }
}
