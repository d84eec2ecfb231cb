# ==========================================================================
# shift_repair.tcl    Hold repair of ouzel_dsch in the scan shift mode
# ==========================================================================

# The tester drives clk and pclk from one source in this mode, so paths between the two domains and the
# chain links have a hold check that the functional constraints do not make

set load_from cts
set load_sdc  constraints/shift.sdc
set ::clock_tree_built 1
source flow/load.tcl

set out_dir $build_dir/shift
file mkdir $out_dir

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set hold_before [worst_slack -min]
set setup_before [worst_slack -max]

# Setup in this mode has microseconds to spare; the functional setup is repaired again at global route
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
global_connect
estimate_parasitics -placement

set hold  [worst_slack -min]
set setup [worst_slack -max]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out_dir/hold.txt
check_placement

set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match $tap_master [[$inst getMaster] getName]]} {
        incr cells
    }
}
puts [format "SHIFT repair hold %.1f to %.1f setup %.1f to %.1f cells %d" $hold_before $hold $setup_before $setup $cells]

save_stage shift
