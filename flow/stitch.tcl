# ==========================================================================
# stitch.tcl    Scan chains of ouzel_dsch stitched by location
# ==========================================================================

set load_from place
set load_corners slow
source flow/load.tcl

set out_dir $build_dir/stitch
file mkdir $out_dir

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Scan flops by clock
# --------------------------------------------------------------------------

set pclk_net [[$block findBTerm pclk] getNet]
set pclk_flops {}
set clk_flops  {}
foreach inst [$block getInsts] {
    if {![string match $scan_flop_glob [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$inst findITerm CLK] getNet] eq $pclk_net} {
        lappend pclk_flops [list $inst $x $y]
    } else {
        lappend clk_flops [list $inst $x $y]
    }
}
set flop_count [expr {[llength $pclk_flops] + [llength $clk_flops]}]

# --------------------------------------------------------------------------
# Order by location
# --------------------------------------------------------------------------

# Rows of one stripe height, each run in the direction opposite to the last
proc serpentine {flops stripe} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $stripe}] $flop
    }
    set order   {}
    set reverse 0
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 1 [dict get $rows $row]]
        if {$reverse} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        set reverse [expr {!$reverse}]
    }
    return $order
}

# Columns of equal count west to east, each cut into regions of equal count, walked up and down in turn
set stripe       [expr {int($scan_stripe * $dbu)}]
set by_x         [lsort -integer -index 1 $clk_flops]
set column_size  [expr {double([llength $by_x]) / $scan_columns}]
set region_count [expr {$scan_chains / $scan_columns}]
set clk_order    {}
for {set column 0} {$column < $scan_columns} {incr column} {
    set first  [expr {int(round($column * $column_size))}]
    set last   [expr {int(round(($column + 1) * $column_size)) - 1}]
    set by_y   [lsort -integer -index 2 [lrange $by_x $first $last]]
    set size   [expr {double([llength $by_y]) / $region_count}]
    set column_order {}
    for {set region 0} {$region < $region_count} {incr region} {
        set region_first [expr {int(round($region * $size))}]
        set region_last  [expr {int(round(($region + 1) * $size)) - 1}]
        lappend column_order {*}[serpentine [lrange $by_y $region_first $region_last] $stripe]
    }
    if {$column % 2} {
        set column_order [lreverse $column_order]
    }
    lappend clk_order {*}$column_order
}

# A synchronizer's first stage may go metastable, so it feeds no lock-up latch and ends no chain; it
# trades places with the flop before it
set sync_first_glob *_sync.stage1*
set moved_tails 0

# The APB flops sit at the west edge, so they open the first chain and cross to clk once. The last of
# them drives the lock-up latch (sign-off's crossing check on run 19 found u_core_up_sync.stage1 there).
set pclk_order [serpentine $pclk_flops $stripe]
if {[string match $sync_first_glob [[lindex $pclk_order end 0] getName]]} {
    set pclk_order [lreplace $pclk_order end-1 end [lindex $pclk_order end] [lindex $pclk_order end-1]]
    incr moved_tails
}
if {[string match $sync_first_glob [[lindex $pclk_order end 0] getName]]} {
    error "two synchronizer first stages end the pclk flops"
}
set order [concat $pclk_order $clk_order]

# --------------------------------------------------------------------------
# Chains of equal length
# --------------------------------------------------------------------------

set chain_size [expr {double($flop_count) / $scan_chains}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {int(round($chain * $chain_size))}]
    set last  [expr {int(round(($chain + 1) * $chain_size)) - 1}]
    lappend chains [lmap flop [lrange $order $first $last] { lindex $flop 0 }]
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    if {[string match $sync_first_glob [[lindex $flops end] getName]]} {
        set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
        lset chains $chain $flops
        incr moved_tails
    }
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------

# Output net of a scan flop; the swap gave every flop a QN net
proc output_net {inst} {
    return [[$inst findITerm QN] getNet]
}

set latch_master [$db findMaster $lockup_latch]
set latches      {}
set chain_report [open $out_dir/chains.txt w]
puts $chain_report [format "%-6s %-7s %-8s %s" chain flops latches "first / last"]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $net
    }
    set previous_domain ""
    set chain_latches   0
    foreach inst $flops {
        set clock  [[$inst findITerm CLK] getNet]
        set domain [expr {$clock eq $pclk_net ? "pclk" : "clk"}]

        # Lock-up latch, open while the launching clock is low, between the two clocks
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
            set box   [$previous getBBox]
            $latch setLocation [$box xMin] [$box yMin]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect $previous_clock
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block scan_lockup_${chain}_q]
            [$latch findITerm Q] connect $net
            lappend latches [$latch getName]
            incr chain_latches
        }

        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net             [output_net $inst]
        set previous        $inst
        set previous_clock  $clock
        set previous_domain $domain
    }

    # Chain end to the scan output's port buffer
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set port_buffer ""
    foreach term [$port_net getITerms] {
        if {[$term isOutputSignal]} {
            set port_buffer [$term getInst]
        }
    }
    set buffer_input [$port_buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $net

    puts $chain_report [format "%-6d %-7d %-8d %s / %s" $chain [llength $flops] $chain_latches \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $chain_report

# Tie cells that only held the scan outputs low
set removed_ties 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [[$term getMTerm] getSigType] eq "SIGNAL"} {
            set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [[$term getMTerm] getSigType] eq "SIGNAL"} {
                $term disconnect
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        incr removed_ties
    }
}

# Port buffers on the scan inputs, which had no load until now
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    insert_buffer -buffer_cell $scan_port_buffer -net "scan_in\[$chain\]" \
        -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain
}

# --------------------------------------------------------------------------
# Scan enable tree
# --------------------------------------------------------------------------

# Placement's repair left scan_en as a string of buffers and inverter pairs up to 13 deep; it is taken
# down to the port and built again as a tree by location
set scan_en_root [[$block findBTerm scan_en] getNet]

set sinks    {}
set removed  {}
set inverted {}
set pending  [list $scan_en_root 0]
while {[llength $pending]} {
    set next {}
    foreach {net parity} $pending {
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst   [$term getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend removed $inst
                lappend next [[$inst findITerm Y] getNet] [expr {$parity ^ [string match INV* $master]}]
            } elseif {$parity} {
                lappend inverted [$inst getName]
            } else {
                lappend sinks $term
            }
        }
    }
    set pending $next
}
if {[llength $inverted]} {
    error "[llength $inverted] scan_en loads take the inverse, such as [lindex $inverted 0]"
}

foreach inst $removed {
    set output [[$inst findITerm Y] getNet]
    foreach term [$inst getITerms] {
        $term disconnect
    }
    odb::dbInst_destroy $inst
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
    }
}
foreach term $sinks {
    $term disconnect
    $term connect $scan_en_root
}

# Groups of loads by location, one buffer each at the group's centre, level by level up to the root
proc term_location {term} {
    set box [[$term getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set dbu_per_um [expr {double($dbu)}]
set level      0
set loads      [lmap term $sinks { list $term {*}[term_location $term] }]
while {[llength $loads] > $scan_en_fanout} {
    incr level
    set group_count  [expr {int(ceil(double([llength $loads]) / $scan_en_fanout))}]
    set column_count [expr {max(1, int(round(sqrt($group_count * 1.6))))}]
    set by_x         [lsort -integer -index 1 $loads]
    set column_size  [expr {double([llength $by_x]) / $column_count}]
    set next         {}
    for {set column 0} {$column < $column_count} {incr column} {
        set column_loads [lsort -integer -index 2 [lrange $by_x \
            [expr {int(round($column * $column_size))}] [expr {int(round(($column + 1) * $column_size)) - 1}]]]
        for {set first 0} {$first < [llength $column_loads]} {incr first $scan_en_fanout} {
            set group [lrange $column_loads $first [expr {$first + $scan_en_fanout - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group] / $dbu_per_um}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group] / $dbu_per_um}]
            set pins [lmap load $group { get_pins -of_objects [get_cells [[[lindex $load 0] getInst] getName]] -filter "name == [[[lindex $load 0] getMTerm] getName]" }]
            set buffer [insert_buffer -buffer_cell [expr {$level == 1 ? $scan_en_buffer : $scan_en_trunk_buffer}] \
                -load_pins $pins -location [list $x $y] -buffer_name scan_en_tree_$level -net_name scan_en_tree_$level]
            set term [[$block findInst [get_full_name $buffer]] findITerm A]
            lappend next [list $term {*}[term_location $term]]
        }
    }
    set loads $next
}
insert_buffer -buffer_cell $scan_en_trunk_buffer -net scan_en -buffer_name scan_en_port -net_name scan_en_port

# Both modes hold scan_en by case analysis, so later repairs see no timing on the tree and resized it
# down to single-strength inverters (run 40, slew at SS); it is kept as built from here on
set scan_en_cells [get_cells {scan_en_tree_* scan_en_port*}]
set scan_en_nets  [get_nets {scan_en scan_en_tree_* scan_en_port*}]
set_dont_touch $scan_en_cells
set_dont_touch $scan_en_nets

# --------------------------------------------------------------------------
# Repair and legalization
# --------------------------------------------------------------------------

# Links between regions and the chain ends at the east edge are long wires
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# --------------------------------------------------------------------------
# Reports and outputs
# --------------------------------------------------------------------------

estimate_parasitics -placement
set wns  [worst_slack -max]
set tns  [total_negative_slack -max]
set hold [worst_slack -min]
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

set lengths [lmap chain $chains { llength $chain }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts [format "STITCH chains %d flops %d pclk %d length %d to %d latches %d moved_tails %d removed_ties %d" \
    $scan_chains $flop_count [llength $pclk_flops] $shortest $longest [llength $latches] $moved_tails $removed_ties]
puts [format "STITCH scan_en sinks %d removed %d tree levels %d cells %d nets %d" [llength $sinks] [llength $removed] \
    $level [llength $scan_en_cells] [llength $scan_en_nets]]
puts [format "STITCH wns %.1f tns %.1f hold %.1f" $wns $tns $hold]

save_stage stitch
write_verilog $out_dir/$design.v

if {$longest - $shortest > 1} {
    error "chain lengths $shortest to $longest differ by more than one flop"
}
