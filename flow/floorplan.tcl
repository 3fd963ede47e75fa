# Outline, rows and tracks

set input_db ""
source flow/load.tcl

# Core from the synthesized standard-cell area and the macros at the planned
# utilization, as a 4:1 strip
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set site_width 0.054
set sites [expr {round($core_height * $aspect_ratio / $site_width)}]
set core_width [expr {$sites * $site_width}]

# The outline is frozen; a netlist that would ask for another one is reported
if {[info exists frozen_rows]} {
    if {$rows != $frozen_rows || $sites != $frozen_sites} {
        puts "outline: the netlist asks for $rows rows of $sites sites, held at the frozen $frozen_rows rows of $frozen_sites"
    }
    set rows $frozen_rows
    set sites $frozen_sites
    set core_height [expr {$rows * $row_height}]
    set core_width [expr {$sites * $site_width}]
}

initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl

# Track alignment to the site grid is a command of the layout tool's own
if {[info exists env(FLOORPLAN_HOOK)]} { source $env(FLOORPLAN_HOOK) }

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
    [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]

write_db $build_dir/1_1_floorplan.odb
write_def $build_dir/1_1_floorplan.def
