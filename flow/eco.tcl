# ==========================================================================
# eco.tcl    Hold repair on the routed ouzel_dsch, one mode a run
# ==========================================================================

# The stages before it repair hold on wire estimates; sign-off's extracted hold then read up to 27.6 ps
# lower at a few port inputs (run 22). Each run takes one mode's constraints and both corners, extracts
# the routed wires, repairs what misses, and routes the changed nets again.

set eco_mode $::env(ECO_MODE)
set load_from [dict get {shift route func eco_shift} $eco_mode]
set load_sdc  constraints/$eco_mode.sdc
set ::clock_tree_built 0
source flow/load.tcl

set stage   eco_$eco_mode
set out_dir $build_dir/$stage
file mkdir $out_dir

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_trunk_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The port budgets count from the register whose clock arrival is nearest the mean. Read before the
# extraction, the constraints took that register from an unloaded tree, and the repair saw up to 14 ps
# more hold slack at the burst inputs than sign-off, which takes it from the extracted tree: the final
# revision's burst_in[302] passed at 13.5 ps here and missed by 0.06 ps at FF in sign-off (run 45). So
# they are read again once the wires are extracted, as sign-off reads them.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $load_sdc
set_propagated_clock [all_clocks]

# Sign-off still reads hold on paths from the block's inputs up to 14 ps lower than this repair does,
# which times on estimated wires: after a repair that saw them above its margin, burst_in[302] and
# tmsg_data[14] missed by 0.06 ps and by less than 0.01 ps at FF in sign-off (run 45, final revision).
# The registers that capture the inputs therefore get that much more hold uncertainty here. Scan enable,
# the resets and the clocks, which reach nearly every register, are left out.
set port_inputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk|pclk|scan_en|rst_n|apb_rst_n)$} [get_full_name $port]]} {
        lappend port_inputs $port
    }
}
set port_captures {}
foreach endpoint [get_fanout -from $port_inputs -endpoints_only] {
    set instance  [regsub {/[^/]+$} [get_full_name $endpoint] {}]
    set clock_pin [get_pins -quiet "$instance/CLK"]
    if {[llength $clock_pin]} {
        lappend port_captures {*}$clock_pin
    }
}
set port_captures [lsort -unique $port_captures]
set_clock_uncertainty -hold [expr {$eco_hold_uncertainty + $eco_port_hold_extra}] $port_captures
puts [format "ECO %s %d registers capture the inputs" $eco_mode [llength $port_captures]]

set hold_before  [worst_slack -min]
set setup_before [worst_slack -max]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out_dir/hold_before.txt

# --------------------------------------------------------------------------
# Repair and incremental routing
# --------------------------------------------------------------------------

set cells_before [llength [$block getInsts]]
global_route -start_incremental

# Setup repair that rebuilds cones of logic can take an input port's net as an input of a new gate, so
# that the port meets that gate without its buffer (desc_valid in the final revision's run 42); such
# loads move behind the port's buffer, and their nets are routed again
set moved {}
set port_buffer_cell BUFx2_ASAP7_75t_R
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set buffers {}
    set others  {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        if {[regexp {^BUF} [[[$term getInst] getMaster] getName]]} {
            lappend buffers $term
        } else {
            lappend others $term
        }
    }
    if {[llength $others] == 0} {
        continue
    }
    if {[llength $buffers] > 0} {
        set target [[[[lindex $buffers 0] getInst] findITerm Y] getNet]
    } else {
        # A timing repair can rebuild a port's fanout into inverters and logic with no buffer at all
        # (desc_valid in the final revision's run 53), so a buffer is put in front of the logic loads,
        # next to the first of them; inverters, which sign-off accepts there, stay on the port
        set logic {}
        foreach term $others {
            if {![regexp {^INV} [[[$term getInst] getMaster] getName]]} {
                lappend logic $term
            }
        }
        set others $logic
        if {[llength $others] == 0 || [regexp {^(clk|pclk|scan_en|rst_n|apb_rst_n)$} [$bterm getName]]} {
            continue
        }
        set name     port_buffer_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
        set buffer   [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] $name]
        set target   [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $target
        $buffer setLocation {*}[[[lindex $others 0] getInst] getLocation]
        $buffer setPlacementStatus PLACED
    }
    foreach term $others {
        $term disconnect
        $term connect $target
        lappend moved "[$bterm getName] to [[$term getInst] getName]"
    }
    foreach touched [list $net $target] {
        if {[$touched getWire] ne "NULL"} {
            odb::dbWire_destroy [$touched getWire]
        }
    }
}

repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_connect
global_route -end_incremental
set added [expr {[llength [$block getInsts]] - $cells_before}]

if {$added > 0 || [llength $moved] > 0} {
    detailed_route -output_drc $out_dir/drc.rpt \
        -bottom_routing_layer $route_min_layer \
        -top_routing_layer $route_max_layer \
        -droute_time_limit $route_time_limit
}
set violations [expr {$added > 0 || [llength $moved] > 0 ? [detailed_route_num_drvs] : 0}]

# Saved before extraction, which drops the router's patches
save_stage $stage
write_verilog $out_dir/$design.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set hold  [worst_slack -min]
set setup [worst_slack -max]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out_dir/hold.txt

puts [format "ECO %s hold %.1f to %.1f setup %.1f to %.1f cells added %d drc %d port loads moved %d" \
    $eco_mode $hold_before $hold $setup_before $setup $added $violations [llength $moved]]
foreach load $moved {
    puts "ECO port load moved behind its buffer: $load"
}
if {$violations > 0} {
    error "the router left $violations violations after the repair"
}
