# ==========================================================================
# cts.tcl    Clock trees of ouzel_dsch and repair behind them
# ==========================================================================

set load_from stitch
source flow/load.tcl

set out_dir $build_dir/cts
file mkdir $out_dir

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_wire_rc -clock -layer $clock_wire_layer

# Nets of the trunk, which reach no register, stay on the upper layers from the west edge inwards
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_trunk_layers

# --------------------------------------------------------------------------
# Macro clock pins off the tree
# --------------------------------------------------------------------------

# The tree builder would put the 27 macro clock pins on a tree of their own and clock the macros far
# ahead of their channel registers, so they are taken off and hung on the register tree afterwards
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] in $macro_clock_pins && [$term getNet] ne "NULL"} {
            lappend macro_clocks $term [$term getNet]
            $term disconnect
        }
    }
}

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size \
    -max_skew $clock_max_skew
report_cts -out_file $out_dir/cts.txt

# --------------------------------------------------------------------------
# Macro clock pins on the register tree
# --------------------------------------------------------------------------

# True when a clock net is reached from the clock port through buffers alone, with no clock gate
proc ungated {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|CLKBUF|HB)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Leaf nets of the ungated clk tree, with the places of their registers
set clk_port_net [[$block findBTerm clk] getNet]
set leaf_sinks   {}
set leaf_state   {}
foreach inst [$block getInsts] {
    set clock_term [$inst findITerm CLK]
    if {$clock_term eq "NULL" || ![string match $scan_flop_glob [[$inst getMaster] getName]]} {
        continue
    }
    set net [$clock_term getNet]
    if {$net eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {![dict exists $leaf_state $name]} {
        dict set leaf_state $name [expr {$net ne $clk_port_net && [ungated $net]}]
    }
    if {[dict get $leaf_state $name]} {
        set box [$inst getBBox]
        lappend leaf_sinks [list $net [$box xMin] [$box yMin]]
    }
}

# Each macro gets a leaf buffer of its own beside the leaf of the register nearest to it, on the same
# parent net and placed at its clock pins; a macro pin on that leaf itself came 27 to 65 ps late, since
# the nearest ungated register of a heap macro can stand over 30 um away (the heap's levels are gated)
set macro_report  [open $out_dir/macro_clocks.txt w]
set macro_buffers {}
set macro_leaves  {}
foreach {term old_net} $macro_clocks {
    set inst [$term getInst]
    set box  [$term getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $macro_buffers [$inst getName]]} {
        set best      ""
        set best_span 0
        foreach sink $leaf_sinks {
            lassign $sink net sink_x sink_y
            set span [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "" || $span < $best_span} {
                set best      $net
                set best_span $span
            }
        }
        set leaf_buffer ""
        foreach other [$best getITerms] {
            if {[$other isOutputSignal]} {
                set leaf_buffer [$other getInst]
            }
        }
        set name   macro_clock_[llength [dict keys $macro_buffers]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        dict set macro_buffers [$inst getName] $net
        dict set macro_leaves  [$inst getName] $best
        puts $macro_report [format "%-48s beside %-24s of %-28s nearest register %6.1f um" [$inst getName] \
            [$leaf_buffer getName] [$best getName] [expr {double($best_span) / $dbu}]]
    }
    $term connect [dict get $macro_buffers [$inst getName]]
}
close $macro_report
detailed_placement

# --------------------------------------------------------------------------
# Repair with the tree built
# --------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers once the tree stands
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_tree -max_skew $clock_max_skew -no_timing

# --------------------------------------------------------------------------
# pclk balanced with clk
# --------------------------------------------------------------------------

# The tester drives both clock ports from one source in shift, where the bridge's crossings and the
# chain's lock-up latch are timed with hold; the small pclk tree came 220 ps ahead of clk and missed
# hold by 120 ps there, so pclk is delayed at its root to the mean insertion of clk
proc mean_arrival {clock} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_register_clock == 1"] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set pclk_delays 0
set pclk_gap    [expr {[mean_arrival clk] - [mean_arrival pclk]}]
set pclk_start  $pclk_gap
set pclk_port   [[[$block findBTerm pclk] getNet] getName]
while {$pclk_gap > $pclk_delay_step / 2 && $pclk_delays < 32} {
    insert_buffer -buffer_cell $pclk_delay_buffer -net $pclk_port \
        -buffer_name pclk_delay -net_name pclk_delayed
    incr pclk_delays
    estimate_parasitics -placement
    set pclk_gap [expr {[mean_arrival clk] - [mean_arrival pclk]}]
}
detailed_placement
estimate_parasitics -placement
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
margin_uncertainty tighten
repair_timing -setup -setup_margin $setup_margin
margin_uncertainty release
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

estimate_parasitics -placement
set wns  [worst_slack -max]
set tns  [total_negative_slack -max]
set hold [worst_slack -min]
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

check_setup -unconstrained_endpoints -verbose > $out_dir/unconstrained.txt
set report        [open $out_dir/unconstrained.txt]
set text          [read $report]
close $report

# The functional constraints time no scan port, so the chain ends at scan_in and scan_out are counted apart
set scan_ends     [llength [regexp -all -line -inline {^\s+scan_out\[\d+\]$} $text]]
set first_links   [llength [regexp -all -line -inline {^\s+\S+/SI$} $text]]
set unconstrained [expr {[regexp -all -line {^\s+\S} $text] - $scan_ends - $first_links}]

# Latest arrival at a clock pin, rising edge
proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Insertion and spread at the registers of clk, and each macro pin against the registers of the leaf it copies
set register_arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock clk -cells] -filter "is_register_clock == 1"] {
    lappend register_arrivals [clock_arrival $pin]
}
set register_min [tcl::mathfunc::min {*}$register_arrivals]
set register_max [tcl::mathfunc::max {*}$register_arrivals]

set macro_report [open $out_dir/macro_skew.txt w]
puts $macro_report [format "%-44s %-6s %10s %10s %10s" instance pin macro_ps register_ps skew_ps]
set macro_skew_max 0.0
set macro_min      ""
set macro_max      ""
foreach {term old_net} $macro_clocks {
    set name      [[$term getInst] getName]/[[$term getMTerm] getName]
    set arrival   [clock_arrival [get_pins $name]]
    set neighbours {}
    foreach other [[dict get $macro_leaves [[$term getInst] getName]] getITerms] {
        if {![$other isOutputSignal]} {
            lappend neighbours [clock_arrival [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]]
        }
    }
    set neighbour [expr {[llength $neighbours] ? [tcl::mathop::+ {*}$neighbours] / [llength $neighbours] : $arrival}]
    set skew      [expr {$arrival - $neighbour}]
    set macro_skew_max [expr {max($macro_skew_max, abs($skew))}]
    set macro_min [expr {$macro_min eq "" ? $arrival : min($macro_min, $arrival)}]
    set macro_max [expr {$macro_max eq "" ? $arrival : max($macro_max, $arrival)}]
    puts $macro_report [format "%-44s %-6s %10.1f %10.1f %10.1f" [[$term getInst] getName] \
        [[$term getMTerm] getName] $arrival $neighbour $skew]
}
close $macro_report

# --------------------------------------------------------------------------
# Reports and outputs
# --------------------------------------------------------------------------

report_design_area
report_clock_skew -digits 1 > $out_dir/skew.txt
report_clock_skew -hold -digits 1 >> $out_dir/skew.txt
report_clock_latency -digits 1 >> $out_dir/skew.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out_dir/setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out_dir/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match $tap_master [[$inst getMaster] getName]]} {
        incr cells
    }
}

puts [format "CTS registers insertion %.1f to %.1f ps, spread %.1f ps" $register_min $register_max [expr {$register_max - $register_min}]]
puts [format "CTS pclk behind clk by %.1f ps at the tree, %.1f ps after %d delay buffers" $pclk_start $pclk_gap $pclk_delays]
puts [format "CTS macro pins %d insertion %.1f to %.1f ps, worst skew to their registers %.1f ps" \
    [expr {[llength $macro_clocks] / 2}] $macro_min $macro_max $macro_skew_max]
puts [format "CTS wns %.1f tns %.1f hold %.1f cells %d unconstrained %d, and %d scan ends untimed in func" \
    $wns $tns $hold $cells $unconstrained [expr {$scan_ends + $first_links}]]

save_stage cts
write_verilog $out_dir/$design.v

if {$unconstrained} {
    error "the clock tree stage has $unconstrained unconstrained endpoints"
}
