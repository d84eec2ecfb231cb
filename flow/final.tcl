# ==========================================================================
# final.tcl    Fill and hand-off files of the routed ouzel_dsch
# ==========================================================================

# The summary here is at the slow corner alone. The clock report and sign-off load one corner a session.
set load_from    eco_func
set load_corners slow
source flow/load.tcl

set out_dir $build_dir/final
file mkdir $out_dir

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

# Fillers of every flavour, so that each gap can take the implant of the cells beside it. Decap cells
# are left out, since their own M1 shapes come after the wires and can break the spacing to them.
set filler_masters {}
foreach tag $vt_tags {
    lappend filler_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $filler_masters
global_connect

check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Counts by kind
set fillers 0
set taps    0
set cells   0
set macros  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
    } elseif {[$master getName] in $filler_masters} {
        incr fillers
    } elseif {[string match $tap_master [$master getName]]} {
        incr taps
    } else {
        incr cells
    }
}

# --------------------------------------------------------------------------
# Database, DEF and netlist
# --------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches from the wires
save_stage final

# The fillers hold no logic and stay out of the netlist
write_verilog -remove_cells $filler_masters $out_dir/$design.v

# --------------------------------------------------------------------------
# Parasitics and timing
# --------------------------------------------------------------------------

# The kit has one set of extraction rules, so this one file serves every corner. A short left by the
# router would stop the extraction, and it is judged by sign-off's routing check, so the result is kept.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $out_dir/$design.spef
read_spef $out_dir/$design.spef

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set wns  [worst_slack -max]
set tns  [total_negative_slack -max]
set hold [worst_slack -min]

report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out_dir/setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out_dir/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

puts [format "FINAL fillers %d taps %d cells %d macros %d" $fillers $taps $cells $macros]
puts [format "FINAL wns %.1f tns %.1f hold %.1f" $wns $tns $hold]
