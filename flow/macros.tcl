# Macro row across the middle of the strip

set input_db 1_1_floorplan
source flow/load.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string first "$wrapper." [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "macro of $wrapper: found [llength $found]" }
    return [lindex $found 0]
}

# Channel width from what the core leaves beside the macros
set macro_width 0.0
set pairs {}
foreach pair $macro_pairs {
    set insts [lmap wrapper $pair { find_macro $wrapper }]
    lappend pairs $insts
    foreach inst $insts {
        set macro_width [expr {$macro_width + [[$inst getMaster] getWidth] / double($dbu)}]
    }
}
set channel_count [llength $pairs]
set room [expr {($core_right - $core_left - 2 * $row_edge_margin - $macro_width) / $channel_count}]
set channel [expr {min($channel_planned, floor($room / 0.048) * 0.048)}]
if {$channel < $channel_least} {
    error [format "macro row: %.2f um channels needed, %.2f um left" $channel_least $room]
}
set row_width [expr {$macro_width + $channel_count * $channel}]
puts [format "macro row: %d macros, %.2f um of macros, %d channels of %.3f um, row %.2f um in a core %.2f um wide" \
    [expr {2 * $channel_count}] $macro_width $channel_count $channel $row_width [expr {$core_right - $core_left}]]

# Pairs west to east. The west macro is mirrored so that its pins face east
# into the channel, the east one keeps its pins on the west, and the backs of
# neighbouring pairs abut. The placer moves each macro onto the M4 tracks in y.
#
# Each macro then moves into its channel, by less than one M5 pitch, until its
# pin edge lies on an M5 track. The macro's M4 supply rails end 24 nm behind
# its pins, so a via that the router drops on a pin from a track further in
# reaches the rail's end and leaves a short or a spacing fault at that pin.
# Where this opens a gap narrower than one pitch between two backs, the east
# macro moves one pitch more, to avoid a sliver between their obstructions.
set middle [expr {($core_bottom + $core_top) / 2}]
set x [expr {$core_left + ($core_right - $core_left - $row_width) / 2}]
set x [expr {$core_left + round(($x - $core_left) / 0.054) * 0.054}]
set m5_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_tracks getGridPatternX 0] track_origin track_count track_step
set back_shift 0
foreach pair $pairs {
    foreach inst $pair orientation {MY R0} {
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        set y [expr {$core_bottom + round(($middle - $height / 2 - $core_bottom) / $row_height) * $row_height}]
        if {$orientation eq "MY"} {
            set shift [expr {($track_origin - round(($x + $width) * $dbu)) % $track_step}]
            set gap [expr {$back_shift + $shift}]
            if {$gap > 0 && $gap < $track_step} { incr shift $track_step }
        } else {
            set shift [expr {-((round($x * $dbu) - $track_origin) % $track_step)}]
            set back_shift [expr {-$shift}]
        }
        place_macro -macro_name [$inst getName] -location [list [expr {$x + $shift / double($dbu)}] $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width}]
        if {$orientation eq "MY"} { set x [expr {$x + $channel}] }
    }
}

# Rows stop a halo short of every macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/1_2_macros.odb
write_def $build_dir/1_2_macros.def
