# ==========================================================================
# place.tcl    Timing-driven placement of ouzel_dsch
# ==========================================================================

set load_from scan
set load_corners slow
source flow/load.tcl

set out_dir $build_dir/place
file mkdir $out_dir

# The platform's clock wire value is far above M5's, where the tree will run
set_wire_rc -clock -layer $clock_wire_layer

# Port buffers
buffer_ports -inputs -outputs

# Burst registers into their bands of the floorplan
foreach stage [dict keys $burst_stages] {
    set group [[ord::get_db_block] findGroup band_[file tail $stage]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match [string map {/ .} $stage]* [$inst getName]]} {
            $group addInst $inst
        }
    }
    if {[llength [$group getInsts]] != $burst_width} {
        error "[llength [$group getInsts]] registers of $stage in their band, not $burst_width"
    }
}

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

global_placement -timing_driven -virtual_cts \
    -density $place_density \
    -random_seed $place_seed

# --------------------------------------------------------------------------
# Repair and legalization
# --------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
margin_uncertainty tighten
repair_timing -setup -setup_margin $setup_margin
margin_uncertainty release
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

# Every endpoint timed
check_setup -unconstrained_endpoints -verbose > $out_dir/unconstrained.txt
set report        [open $out_dir/unconstrained.txt]
set unconstrained [regexp -all -line {^\s+\S} [read $report]]
close $report

# Every macro inside the core and clear of the others
set core   [[ord::get_db_block] getCoreArea]
set boxes  {}
set broken {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend broken "[$inst getName] is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend broken "[$inst getName] leaves the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend broken "[$inst getName] overlaps $other"
        }
    }
    lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The specification's SLVT share, after repair swapped flavours
set logic_cells 0
set slvt_cells  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match $tap_master [$master getName]]} {
        continue
    }
    incr logic_cells
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
    }
}
set slvt_share [expr {double($slvt_cells) / $logic_cells}]

# Every supply pin on the grid
check_power_grid -net VDD
check_power_grid -net VSS

# --------------------------------------------------------------------------
# Reports and outputs
# --------------------------------------------------------------------------

report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out_dir/setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

# Setup slack into the eligibility and grant registers, which keep a margin for the final revision
set margin_report [open $out_dir/margin.txt w]
foreach {group pattern} $margin_groups {
    set ends [get_pins -of_objects [get_cells $pattern -filter "is_sequential == 1"] -filter "direction == input"]
    set paths [find_timing_paths -path_delay max -to $ends -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $margin_report [format "%-12s %-28s worst setup slack %s ps" $group $pattern $slack]
    puts "PLACE margin $group $slack"
}
close $margin_report

puts [format "PLACE wns %.1f tns %.1f hold %.1f cells %d slvt %.1f%% unconstrained %d macro_faults %d" \
    $wns $tns $hold $logic_cells [expr {100 * $slvt_share}] $unconstrained [llength $broken]]

save_stage place
write_verilog $out_dir/$design.v

foreach fault $broken {
    puts "PLACE FAIL: $fault"
}
if {$unconstrained || [llength $broken]} {
    error "placement has $unconstrained unconstrained endpoints and [llength $broken] macro faults"
}

# Timing and flavour targets are reported here and judged after the other checks have run
set misses [open $out_dir/misses.txt w]
if {$wns < $wns_floor} {
    puts $misses [format "func setup slack %.1f ps is under the floor of %s ps" $wns $wns_floor]
}
if {$slvt_share > $slvt_share_max} {
    puts $misses [format "SLVT share %.1f%% is over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}]]
}
close $misses
