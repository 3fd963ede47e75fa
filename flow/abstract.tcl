# Block abstract and extracted parasitics of the final database

set input_db 5_1_fill
set ::clock_tree_built 1
source flow/load.tcl

# Pieces of an obstruction box left once the pin shapes over it are cut out,
# in database units. Bands run between the hole edges, and equal spans of
# neighbouring bands are joined into one rectangle.
proc cut_out {box holes} {
    lassign $box x0 y0 x1 y1
    set inside {}
    set edges [list $y0 $y1]
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        if {$hx0 < $x1 && $hx1 > $x0 && $hy0 < $y1 && $hy1 > $y0} {
            set hy0 [expr {max($hy0, $y0)}]
            set hy1 [expr {min($hy1, $y1)}]
            lappend inside [list [expr {max($hx0, $x0)}] $hy0 [expr {min($hx1, $x1)}] $hy1]
            lappend edges $hy0 $hy1
        }
    }
    if {$inside eq ""} {
        return [list $box]
    }

    set pieces {}
    set open [dict create]
    set edges [lsort -integer -unique $edges]
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
        set covered {}
        foreach hole $inside {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hy0 <= $bottom && $hy1 >= $top} {
                lappend covered [list $hx0 $hx1]
            }
        }
        set spans {}
        set left $x0
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span from to
            if {$from > $left} {
                lappend spans [list $left $from]
            }
            set left [expr {max($left, $to)}]
        }
        if {$left < $x1} {
            lappend spans [list $left $x1]
        }

        set still_open [dict create]
        foreach span $spans {
            if {[dict exists $open $span]} {
                dict set still_open $span [dict get $open $span]
            } else {
                dict set still_open $span $bottom
            }
        }
        dict for {span start} $open {
            if {![dict exists $still_open $span]} {
                lappend pieces [list [lindex $span 0] $start [lindex $span 1] $bottom]
            }
        }
        set open $still_open
    }
    dict for {span start} $open {
        lappend pieces [list [lindex $span 0] $start [lindex $span 1] $y1]
    }
    return $pieces
}

# Abstract with every layer in use obstructed over the die, then each pin
# shape cut out of the obstruction of its own layer. The writer covers the
# pins as well, the M9 supply straps among them. With the holes the router
# of the chip reaches the straps but stays off M9 between them.
set abstract $build_dir/final/lahr_orb.lef
set whole $build_dir/final/lahr_orb_whole.lef
file delete -force $abstract
write_abstract_lef -bloat_occupied_layers $whole

set file [open $whole]
set lines [split [string trimright [read $file] \n] \n]
close $file
set units 0
set section none
set pins [dict create]
set obstructions {}
set head {}
set tail {}
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    if {$section eq "obs"} {
        if {$key eq "END"} {
            set section tail
        } elseif {$key eq "LAYER" && [llength $words] == 3} {
            set layer [lindex $words 1]
            lappend obstructions $layer {}
        } elseif {$key eq "RECT" && [llength $words] == 6 && [llength $obstructions]} {
            set box [lmap value [lrange $words 1 4] { expr {round($value * $units)} }]
            lset obstructions end [concat [lindex $obstructions end] [list $box]]
        } else {
            error "abstract: unexpected obstruction line '$line' in $whole"
        }
        continue
    }
    if {$section eq "tail"} {
        lappend tail $line
        continue
    }
    lappend head $line
    if {$key eq "DATABASE" && [lindex $words 1] eq "MICRONS"} {
        set units [lindex $words 2]
    } elseif {$key eq "PIN"} {
        set section pin
        set layer ""
    } elseif {$section eq "pin" && $key eq "LAYER"} {
        set layer [lindex $words 1]
    } elseif {$section eq "pin" && $key eq "RECT"} {
        if {[llength $words] != 6 || $layer eq ""} {
            error "abstract: unexpected pin shape '$line' in $whole"
        }
        dict lappend pins $layer [lmap value [lrange $words 1 4] { expr {round($value * $units)} }]
    } elseif {$section eq "pin" && $key in {POLYGON PATH VIA}} {
        error "abstract: pin geometry '$line' in $whole is not a rectangle"
    } elseif {$key eq "OBS"} {
        set section obs
    }
}
if {!$units || $section ne "tail" || ![llength $obstructions]} {
    error "abstract: no units or no obstructions in $whole"
}

set digits [expr {int(round(log10($units)))}]
set file [open $abstract w]
puts $file [join $head \n]
foreach {layer boxes} $obstructions {
    puts $file "    LAYER $layer ;"
    set holes [expr {[dict exists $pins $layer] ? [dict get $pins $layer] : {}}]
    set pieces 0
    foreach box $boxes {
        foreach piece [cut_out $box $holes] {
            set values [lmap value $piece {
                regsub {\.?0+$} [format %.${digits}f [expr {double($value) / $units}]] ""
            }]
            puts $file "     RECT  [join $values] ;"
            incr pieces
        }
    }
    puts "abstract: $layer obstruction in $pieces rectangles around [llength $holes] pin shapes"
}
puts $file "  END"
puts $file [join $tail \n]
close $file
file delete $whole

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/lahr_orb.spef
