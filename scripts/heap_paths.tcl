# ==========================================================================
# heap_paths.tcl    Setup slack of heap compares and margin registers
# ==========================================================================

source flow/settings.tcl
set_thread_count $thread_count

# Stage to read: place (estimated wires) or final (sign-off's extraction)
set stage [expr {[info exists ::env(HEAP_STAGE)] ? $::env(HEAP_STAGE) : "final"}]

set out_dir $build_dir/review
file mkdir $out_dir

# The final layout is timed as sign-off times it at SS, from its DEF and the parasitics that sign-off
# extracted there. The flow's own extraction sets no via resistances, and its slack on these paths
# reads 7 to 16 ps lower.
set signoff_spef [expr {[info exists ::env(SIGNOFF_SPEF)] ? $::env(SIGNOFF_SPEF) : "$build_dir/signoff/$design/parasitics/SS.spef"}]
set final_def    $build_dir/final/$design.def
if {$stage eq "final"} {
    if {![file exists $signoff_spef]} {
        puts "HEAP FAIL: no SS parasitics of sign-off at $signoff_spef"
        exit 1
    }
    if {[file mtime $signoff_spef] < [file mtime $final_def]} {
        puts "HEAP FAIL: the SS parasitics of sign-off are older than $final_def"
        exit 1
    }
}

foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
if {$stage eq "place"} {
    read_db $build_dir/place/$design.odb
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $final_def
}

# Clocks are ideal before the tree, propagated after it
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc constraints/func.sdc

# On-chip variation with the clock's common path credited, as sign-off analyses
set_operating_conditions -analysis_type on_chip_variation
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
if {$stage eq "place"} {
    estimate_parasitics -placement
} else {
    read_spef $signoff_spef
}

# Worst setup path into the inputs of a set of registers, with its report
proc worst_path {pattern file} {
    set cells [get_cells $pattern -filter "is_sequential == 1"]
    if {![llength $cells]} {
        return ""
    }
    set ends  [get_pins -of_objects $cells -filter "direction == input"]
    set paths [find_timing_paths -path_delay max -to $ends -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    report_checks -path_delay max -to $ends -format full_clock_expanded > $file
    return [lindex $paths 0]
}

set report [open $out_dir/heap_paths_$stage.txt w]
set faults 0

# --------------------------------------------------------------------------
# Compare paths
# --------------------------------------------------------------------------

# Level 0 holds the root's compare in flops; level 6 compares the entries that its register file reads
set levels    {0 {u_heap.g_level[0].*} 6 {u_heap.g_level[6].*}}
set heap_line "HEAP $stage"
foreach {level pattern} $levels {
    set path [worst_path $pattern $out_dir/heap_paths_${stage}_level$level.txt]
    if {$path eq ""} {
        puts "HEAP FAIL: no timed register matches $pattern"
        incr faults
        continue
    }
    set slack [format %.1f [get_property $path slack]]
    puts $report [format "level %d  %-28s worst setup slack %7s ps  from %s  to %s" $level $pattern $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    append heap_line " level$level $slack"
}

# --------------------------------------------------------------------------
# Margin of the final revision
# --------------------------------------------------------------------------

# The same registers and endpoints as the placement's margin report
set margin_line "MARGIN $stage"
set short       {}
foreach {group pattern} $margin_groups {
    set path [worst_path $pattern $out_dir/margin_${stage}_$group.txt]
    if {$path eq ""} {
        puts "HEAP FAIL: no timed register matches $pattern"
        incr faults
        continue
    }
    set slack [format %.1f [get_property $path slack]]
    puts $report [format "%-12s %-24s worst setup slack %7s ps  from %s  to %s" $group $pattern $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    append margin_line " $group $slack"
    if {$slack < $margin_floor} {
        lappend short $group
    }
}
close $report

puts $heap_line
puts $margin_line

# Only the routed layout is judged, since placement repairs against the margin's larger uncertainty
if {$stage eq "final"} {
    if {[llength $short]} {
        puts "MARGIN FAIL: [join $short { and }] under $margin_floor ps at SS on the final layout"
        incr faults
    } elseif {!$faults} {
        puts "MARGIN PASS: eligibility and grant registers keep $margin_floor ps at SS on the final layout"
    }
}
if {$faults} {
    exit 1
}
