# ==========================================================================
# shift_check.tcl    Scan shift timing of a stitched or later stage
# ==========================================================================

source flow/settings.tcl
set_thread_count $thread_count

set stage [expr {[info exists ::env(SHIFT_STAGE)] ? $::env(SHIFT_STAGE) : "stitch"}]
set out_dir $build_dir/$stage

foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/$stage/$design.odb

# Clocks are ideal until the tree is built, and port budgets follow the tree after it
set ::clock_tree_built [expr {$stage ne "stitch"}]
read_sdc constraints/shift.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Shift paths
# --------------------------------------------------------------------------

check_setup -unconstrained_endpoints -verbose > $out_dir/shift_unconstrained.txt
set report        [open $out_dir/shift_unconstrained.txt]
set unconstrained [regexp -all -line {^\s+\S} [read $report]]
close $report

set wns  [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/shift_hold.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/shift_setup.txt

# Hold misses on the chain links alone, which are the paths that only this mode times
set link_misses 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    if {[string match */SI [get_full_name [get_property $path endpoint]]]} {
        incr link_misses
    }
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/shift_electrical.txt
set report    [open $out_dir/shift_electrical.txt]
set electrical [regexp -all -line {\(VIOLATED\)} [read $report]]
close $report

puts [format "SHIFT %s wns %.1f hold %.1f link_hold_misses %d unconstrained %d electrical %d" \
    $stage $wns $hold $link_misses $unconstrained $electrical]
