# Well taps, in the open rows and in the short rows beside macros

set input_db 1_4_grid
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows_before [llength [$block getRows]]

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# The stock placement can leave short rows beside macros, such as those in the
# pin channels, without a tap. Each row still without one gets one at its west
# end, and more at the tap distance if it is long enough to need them.
set tap [[ord::get_db] findMaster $tap_master]
set tap_width [$tap getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap} continue
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set left [$box xMin]
    set right [$box xMax]
    set found 0
    if {[dict exists $tapped $y]} {
        foreach x [dict get $tapped $y] {
            if {$x >= $left && $x < $right} { set found 1 }
        }
    }
    if {$found} continue
    set step [expr {int($tap_distance * $dbu / $site_width) * $site_width}]
    for {set x $left} {$x + $tap_width <= $right} {incr x $step} {
        set inst [odb::dbInst_create $block $tap "channel_tap_$added"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        incr added
    }
}
puts "taps: $rows_before rows before, [llength [$block getRows]] after the stock placement, $added taps added by row"

global_connect

write_db $build_dir/1_5_taps.odb
write_def $build_dir/1_5_taps.def
