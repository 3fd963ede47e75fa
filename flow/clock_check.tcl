# Clock tree figures, and the checks that stop the clock tree stage

source flow/register_gates.tcl
source flow/clock_report.tcl

set figure_file $build_dir/clock_3_1_cts.txt
report_clock_figures $figure_file
set file [open $figure_file]
set figures [read $file]
close $file
puts $figures
set failures {}

# Macro branch advance at FF
if {![regexp {fast macro clock advance min ([-0-9.]+) max ([-0-9.]+) pins (\d+) of (\d+)} $figures -> \
        advance_min advance_max measured pins] || $measured != $pins || $pins != $macro_gate_count} {
    lappend failures "macro clock advance at FF not measured on every macro clock pin"
} elseif {abs($advance_min - $macro_clock_advance) > $macro_clock_advance_tolerance ||
          abs($advance_max - $macro_clock_advance) > $macro_clock_advance_tolerance} {
    lappend failures "macro clock advance at FF $advance_min to $advance_max ps, wanted $macro_clock_advance +- $macro_clock_advance_tolerance ps"
}

# Macro gate enables at SS, whose clock runs early by the advance at SS
set gate_enables [get_pins -of_objects [get_cells $macro_gate_pattern] -filter "name == ENA"]
set gate_path [find_timing_paths -to $gate_enables -path_delay max -scenes slow]
set gate_slack [get_property $gate_path slack]
puts [format "slow macro clock gate enable setup slack %.1f ps at %s" $gate_slack \
    [get_full_name [get_property $gate_path endpoint]]]
if {[llength $gate_enables] != $macro_gate_count || $gate_slack < $macro_gate_setup_least} {
    lappend failures "macro clock gate enables at SS: [llength $gate_enables] gates, slack $gate_slack ps, least $macro_gate_setup_least ps"
}

# Register gate enables at SS. A gate whose enable no timed path reaches
# fails too, since its check cannot be read.
if {[regexp {slow register gate enable setup slack: (\d+) register gates, worst ([-0-9.]+) ps at (\S+).*untimed (\d+)} \
        $figures -> count worst gate untimed]} {
    if {$worst < $register_gate_setup_least} {
        lappend failures "register gate enable at SS: $worst ps at $gate, least $register_gate_setup_least ps"
    }
    if {$untimed} { lappend failures "register gate enables at SS: $untimed of $count untimed" }
} elseif {[regexp {slow register gate enable setup slack: (\d+) register gates, untimed (\d+)} $figures -> count untimed]} {
    lappend failures "register gate enables at SS: $untimed of $count untimed"
} elseif {![regexp {slow register gate enable setup slack: 0 register gates} $figures]} {
    lappend failures "register gate enables at SS not reported"
}

# Gated table leaves against the decision registers at SS
if {[regexp {slow table leaf skew ([-0-9.]+):} $figures -> skew]} {
    if {$skew > $table_leaf_skew_limit} {
        lappend failures "gated table leaves $skew ps from the decision registers at SS, limit $table_leaf_skew_limit ps"
    }
} elseif {![regexp {slow table leaf skew none: 0 gated table leaves, decision registers [1-9]} $figures]} {
    lappend failures "table leaf skew at SS not measured"
}

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    error "clock tree checks: [llength $failures] of 4 failed"
}
puts "clock tree checks: 4 of 4 pass"
