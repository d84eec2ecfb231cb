# ==========================================================================
# heap_paths.tcl    Setup slack of the heap's compare paths by level
# ==========================================================================

source flow/settings.tcl
set_thread_count $thread_count

# Stage to read: place (estimated wires) or final (extracted)
set stage [expr {[info exists ::env(HEAP_STAGE)] ? $::env(HEAP_STAGE) : "final"}]

set out_dir $build_dir/review
file mkdir $out_dir

foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/$stage/$design.odb

# Clocks are ideal before the tree, propagated after it
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc constraints/func.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
if {$stage eq "place"} {
    estimate_parasitics -placement
} else {
    read_spef $build_dir/$stage/$design.spef
}

# --------------------------------------------------------------------------
# Compare paths
# --------------------------------------------------------------------------

# Level 0 holds the root's compare in flops; level 6 compares the entries that its register file reads
set levels {0 {u_heap.g_level[0].*} 6 {u_heap.g_level[6].*}}

set report [open $out_dir/heap_paths_$stage.txt w]
set line   "HEAP $stage"
set faults 0
foreach {level pattern} $levels {
    set cells [get_cells $pattern -filter "is_sequential == 1"]
    if {![llength $cells]} {
        puts "HEAP FAIL: no register matches $pattern"
        incr faults
        continue
    }
    set ends  [get_pins -of_objects $cells -filter "direction == input"]
    set paths [find_timing_paths -path_delay max -to $ends -group_path_count 1]
    if {![llength $paths]} {
        puts "HEAP FAIL: no timed path ends at level $level"
        incr faults
        continue
    }
    set path  [lindex $paths 0]
    set slack [format %.1f [get_property $path slack]]
    puts $report [format "level %d  %-24s worst setup slack %7s ps  from %s  to %s" $level $pattern $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay max -to $ends -format full_clock_expanded >> $out_dir/heap_paths_${stage}_level$level.txt
    append line " level$level $slack"
}
close $report

puts $line
if {$faults} {
    exit 1
}
