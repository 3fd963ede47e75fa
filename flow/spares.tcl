# Spare cell groups, fixed on their grid ahead of detailed placement

set input_db 2_2_scan_stitch
source flow/load.tcl
source flow/spare_check.tcl

# Group mix, all RVT: cell, count, and the row of the group that each copy
# takes. Liberty and the SDC set no fanout limit on ASAP7, so one tie of each
# kind serves a group as long as it drives at most spare_tie_fanout pins.
set spare_mix {
    SDFHx1 2 {0 1}
    NAND2x1 2 {0 1}
    NOR2x1 2 {0 1}
    INVx1 2 {0 1}
    BUFx2 2 {0 1}
    AO21x1 1 {0}
    AOI22x1 1 {0}
    OAI21x1 1 {1}
    XOR2x1 1 {1}
    TIELOx1 1 {0}
    TIEHIx1 1 {1}
}
set spare_flavor R
set spare_low_pins {SDFHx1 {CLK D SE SI} NOR2x1 {A B} AO21x1 {A1 A2 B} XOR2x1 {A}}
set spare_high_pins {NAND2x1 {A B} INVx1 {A} BUFx2 {A} AOI22x1 {A1 A2 B1 B2} OAI21x1 {A1 A2 B} XOR2x1 {B}}
set spare_tie_fanout 16

# Grid: about this pitch in each region, free sites sought this far around
# each point, and the narrowest macro-row gap that takes groups
set spare_pitch 18.0
set spare_search 2.0
set spare_gap_least 4.0

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set pitch [expr {$spare_pitch * $dbu}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]

# Macro row, with the halos
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set row_bottom [tcl::mathfunc::min {*}[lmap box $macro_boxes { lindex $box 1 }]]
set row_top [tcl::mathfunc::max {*}[lmap box $macro_boxes { lindex $box 3 }]]

# Regions: the south and north bands, then each gap of the macro row that is
# wide enough for a group
set regions [list \
    [list [$core xMin] [$core yMin] [$core xMax] $row_bottom] \
    [list [$core xMin] $row_top [$core xMax] [$core yMax]]]
set edge [$core xMin]
foreach box [lsort -integer -index 0 $macro_boxes] {
    lassign $box x0 y0 x1 y1
    if {$x0 - $edge >= $spare_gap_least * $dbu} {
        lappend regions [list $edge $row_bottom $x0 $row_top]
    }
    set edge [expr {max($edge, $x1)}]
}
if {[$core xMax] - $edge >= $spare_gap_least * $dbu} {
    lappend regions [list $edge $row_bottom [$core xMax] $row_top]
}

# Grid points: each region divided into cells of about the pitch, one group
# at the centre of each
set points {}
foreach region $regions {
    lassign $region x0 y0 x1 y1
    set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
    set lines [expr {max(1, round(($y1 - $y0) / $pitch))}]
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $lines} {incr j} {
            lappend points [list [expr {$x0 + ($x1 - $x0) * (2 * $i + 1) / (2 * $columns)}] \
                                 [expr {$y0 + ($y1 - $y0) * (2 * $j + 1) / (2 * $lines)}]]
        }
    }
}
set points [lsort -integer -index 1 [lsort -integer -index 0 $points]]
puts "spare grid: [llength $regions] regions, [llength $points] groups"

# The group's cells by row, west to east
set masters {}
set row_cells {0 {} 1 {}}
foreach {cell count rows} $spare_mix {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavor]
    if {$master eq "NULL"} { error "no master ${cell}_ASAP7_75t_$spare_flavor" }
    dict set masters $cell $master
    for {set index 0} {$index < $count} {incr index} {
        dict lappend row_cells [lindex $rows $index] [list $cell $index]
    }
}
set span 0
foreach row {0 1} {
    set width 0
    foreach entry [dict get $row_cells $row] {
        incr width [[dict get $masters [lindex $entry 0]] getWidth]
    }
    dict set row_widths $row $width
    set span [expr {max($span, $width)}]
}

# Rows by their y, and what stands in them: fixed cells and macros block a
# span, the design's globally placed cells only cost
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set fixed_at {}
set placed_at {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box xMax]]
    if {[[$inst getMaster] isBlock]} {
        for {set y [expr {[$box yMin] - $halo}]} {$y < [$box yMax] + $halo} {incr y $row_step} {
            set y_row [expr {[$core yMin] + (($y - [$core yMin]) / $row_step) * $row_step}]
            dict lappend fixed_at $y_row [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
        }
        continue
    }
    set y_row [expr {[$core yMin] + (([$box yMin] - [$core yMin]) / $row_step) * $row_step}]
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
        dict lappend fixed_at $y_row $entry
    } else {
        dict lappend placed_at $y_row $entry
    }
}

proc row_free {y x0 x1} {
    global rows_at fixed_at
    if {![dict exists $rows_at $y]} { return 0 }
    set inside 0
    foreach row [dict get $rows_at $y] {
        if {[lindex $row 0] <= $x0 && $x1 <= [lindex $row 1]} { set inside 1 }
    }
    if {!$inside} { return 0 }
    if {[dict exists $fixed_at $y]} {
        foreach box [dict get $fixed_at $y] {
            if {[lindex $box 0] < $x1 && $x0 < [lindex $box 1]} { return 0 }
        }
    }
    return 1
}

proc row_cost {y x0 x1} {
    global placed_at
    set cost 0
    if {[dict exists $placed_at $y]} {
        foreach box [dict get $placed_at $y] {
            set overlap [expr {min($x1, [lindex $box 1]) - max($x0, [lindex $box 0])}]
            if {$overlap > 0} { incr cost $overlap }
        }
    }
    return $cost
}

# Free sites near each grid point: the two-row span with the least overlap of
# the design's cells within the search distance, then the nearest
set search [expr {round($spare_search * $dbu)}]
set anchors {}
foreach point $points {
    lassign $point px py
    set best {}
    set y_first [expr {[$core yMin] + (($py - $search - [$core yMin]) / $row_step) * $row_step}]
    for {set y $y_first} {$y <= $py + $search} {incr y $row_step} {
        set x_first [expr {[$core xMin] + (($px - $span / 2 - $search - [$core xMin]) / $site_width) * $site_width}]
        for {set x $x_first} {$x <= $px - $span / 2 + $search} {incr x [expr {4 * $site_width}]} {
            set y_upper [expr {$y + $row_step}]
            if {![row_free $y $x [expr {$x + $span}]] || ![row_free $y_upper $x [expr {$x + $span}]]} continue
            set cost [expr {[row_cost $y $x [expr {$x + $span}]] + [row_cost $y_upper $x [expr {$x + $span}]]}]
            set distance [expr {abs($x + $span / 2 - $px) + abs($y + $row_step - $py)}]
            if {$best eq "" || $cost < [lindex $best 0] ||
                ($cost == [lindex $best 0] && $distance < [lindex $best 1])} {
                set best [list $cost $distance $x $y]
            }
        }
    }
    if {$best eq ""} { error "no free sites for a spare group near ([expr {$px / double($dbu)}], [expr {$py / double($dbu)}]) um" }
    lappend anchors [lrange $best 2 3]
    dict lappend fixed_at [lindex $best 3] [list [lindex $best 2] [expr {[lindex $best 2] + $span}]]
    dict lappend fixed_at [expr {[lindex $best 3] + $row_step}] [list [lindex $best 2] [expr {[lindex $best 2] + $span}]]
}

# Cells, tie nets and ties. Every input pin is tied through the group's own
# tie cells; outputs stay open.
set low_pins {}
set high_pins {}
set group 0
foreach anchor $anchors {
    lassign $anchor x_anchor y_anchor
    set tag [format %02d $group]
    set low [odb::dbNet_create $block spare_${tag}_low]
    set high [odb::dbNet_create $block spare_${tag}_high]
    foreach row {0 1} {
        set y [expr {$y_anchor + $row * $row_step}]
        set orient [lindex [lindex [dict get $rows_at $y] 0] 2]
        set x [expr {$x_anchor + ($span - [dict get $row_widths $row]) / 2}]
        set x [expr {$x - ($x - [$core xMin]) % $site_width}]
        foreach entry [dict get $row_cells $row] {
            lassign $entry cell index
            set master [dict get $masters $cell]
            set inst [odb::dbInst_create $block $master spare_${tag}_${cell}_$index]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            switch $cell {
                TIELOx1 { [$inst findITerm L] connect $low }
                TIEHIx1 { [$inst findITerm H] connect $high }
            }
            foreach {kind net} [list low $low high $high] {
                set pins [set spare_${kind}_pins]
                if {![dict exists $pins $cell]} continue
                foreach pin [dict get $pins $cell] { [$inst findITerm $pin] connect $net }
            }
            if {$cell ne "SDFHx1"} { $inst setDoNotTouch 1 }
        }
    }
    foreach net [list $low $high] {
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads > $spare_tie_fanout} {
            error "[$net getName] drives $loads pins, more than the tie fanout of $spare_tie_fanout"
        }
        $net setDoNotTouch 1
    }
    incr group
}
global_connect

# Every flop's distance to its nearest group, as wired (Manhattan)
set centres [lmap anchor $anchors {
    list [expr {[lindex $anchor 0] + $span / 2}] [expr {[lindex $anchor 1] + $row_step}]
}]
set farthest 0
set farthest_flop ""
foreach cell [all_registers -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set fx [expr {([$box xMin] + [$box xMax]) / 2}]
    set fy [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach centre $centres {
        set distance [expr {abs($fx - [lindex $centre 0]) + abs($fy - [lindex $centre 1])}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_flop [$inst getName]
    }
}
puts [format "spare groups: %d, flop farthest from a group %.1f um (%s)" \
    [llength $anchors] [expr {$farthest / double($dbu)}] $farthest_flop]

# The spare table, which the checks after each later stage and the ECO read
write_spare_table $build_dir/spares.csv
check_spares 2_2_spares

write_db $build_dir/2_2_spares.odb
write_def $build_dir/2_2_spares.def
write_verilog -remove_cells $tap_master $build_dir/2_2_spares.v
