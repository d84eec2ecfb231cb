# ==========================================================================
# route.tcl    Global and detailed routing of ouzel_dsch
# ==========================================================================

set route_step $::env(ROUTE_STEP)
set load_from  [dict get {global shift detailed groute} $route_step]
source flow/load.tcl

set stage   [dict get {global groute detailed route} $route_step]
set out_dir $build_dir/$stage
file mkdir $out_dir

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The tree is built, so port budgets follow it
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_trunk_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# The detailed step routes on the guides that the global step left after its repair and judged there,
# since a new global route of the repaired design can end a track over where those did not (run 32)
if {$route_step eq "global"} {
    set guide_file $out_dir/guides.txt
    global_route -guide_file $guide_file \
        -congestion_report_file $out_dir/congestion.rpt \
        -allow_congestion \
        -verbose
} else {
    set guide_file $build_dir/groute/guides.txt
    read_guides $guide_file
}

# --------------------------------------------------------------------------
# Crossings of the macro rows
# --------------------------------------------------------------------------

# Nets whose guides cross the middle line of a macro row, against the tracks over the row, by layer;
# the macros block M1 to M4, so every crossing is on M5 or M7 and the burst bus is most of it
proc row_box {patterns} {
    set block [ord::get_db_block]
    set x0 ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match [string map {/ .} $pattern].* $name]} {
                set box [$inst getBBox]
                if {$x0 eq ""} {
                    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                }
                set x0 [expr {min($x0, [$box xMin])}]
                set y0 [expr {min($y0, [$box yMin])}]
                set x1 [expr {max($x1, [$box xMax])}]
                set y1 [expr {max($y1, [$box yMax])}]
            }
        }
    }
    return [list $x0 $y0 $x1 $y1]
}

proc tracks_between {layer_name x0 x1} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set count 0
    foreach x [$grid getGridX] {
        if {$x >= $x0 && $x <= $x1} {
            incr count
        }
    }
    return $count
}

# Supply straps that run across the cut on a layer, in tracks that they cover
proc strap_tracks {layer_name x0 x1 y} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set pitch [$layer getPitch]
    set width 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape getTechLayer] ne $layer || [$shape isVia]} {
                    continue
                }
                if {[$shape yMin] <= $y && [$shape yMax] >= $y && [$shape xMax] >= $x0 && [$shape xMin] <= $x1} {
                    incr width [expr {[$shape xMax] - [$shape xMin] + [$layer getSpacing]}]
                }
            }
        }
    }
    return [expr {$width / $pitch}]
}

set crossing_layers {M5 M7}
set guide_handle [open $guide_file]
set guides       [read $guide_handle]
close $guide_handle

set congestion_report [open $out_dir/macro_rows.txt w]
puts $congestion_report [format "%-6s %-6s %8s %8s %8s %8s" row layer nets tracks straps usage]
set row_usage {}
foreach {row patterns} [list north [concat $north_rams $north_heap] south [concat $south_rams $south_heap]] {
    lassign [row_box $patterns] x0 y0 x1 y1
    set cut [expr {($y0 + $y1) / 2}]
    foreach layer $crossing_layers {
        set crossing 0
        foreach line [regexp -all -inline -line "^-?\\d+ -?\\d+ -?\\d+ -?\\d+ $layer$" $guides] {
            lassign $line gx0 gy0 gx1 gy1
            if {$gy0 <= $cut && $gy1 >= $cut && $gx1 >= $x0 && $gx0 <= $x1} {
                incr crossing
            }
        }
        set tracks [tracks_between $layer $x0 $x1]
        set straps [strap_tracks $layer $x0 $x1 $cut]
        set usage  [expr {100.0 * $crossing / max(1, $tracks - $straps)}]
        dict set row_usage $row $layer [format %.1f $usage]
        puts $congestion_report [format "%-6s %-6s %8d %8d %8d %7.1f%%" $row $layer $crossing $tracks $straps $usage]
    }
}
close $congestion_report

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------

if {$route_step eq "global"} {
    estimate_parasitics -global_routing
    set wns_before  [worst_slack -max]
    set hold_before [worst_slack -min]
    repair_design -slew_margin $slew_margin
    margin_uncertainty tighten
    repair_timing -setup -setup_margin $setup_margin
    margin_uncertainty release
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_connect
    global_route -start_incremental
    global_route -end_incremental -guide_file $guide_file
}

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

if {$route_step eq "detailed"} {
    detailed_route -output_drc $out_dir/drc.rpt \
        -bottom_routing_layer $route_min_layer \
        -top_routing_layer $route_max_layer \
        -droute_time_limit $route_time_limit
    check_wiring
}

# --------------------------------------------------------------------------
# Reports and outputs
# --------------------------------------------------------------------------

# Saved before extraction, which drops the router's patches
if {$route_step eq "detailed"} {
    save_stage $stage
    write_verilog $out_dir/$design.v
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -global_routing
}
set wns  [worst_slack -max]
set tns  [total_negative_slack -max]
set hold [worst_slack -min]

report_design_area
report_clock_skew -digits 1 > $out_dir/skew.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out_dir/setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out_dir/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

set overflow 0
if {[file exists $build_dir/groute/congestion.rpt]} {
    set handle   [open $build_dir/groute/congestion.rpt]
    set overflow [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}

set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match $tap_master [[$inst getMaster] getName]]} {
        incr cells
    }
}

set tag [string toupper $stage]
puts [format "%s macro rows north M5 %s%% M7 %s%% south M5 %s%% M7 %s%%" $tag \
    [dict get $row_usage north M5] [dict get $row_usage north M7] [dict get $row_usage south M5] [dict get $row_usage south M7]]
if {$route_step eq "global"} {
    puts [format "%s before repair wns %.1f hold %.1f" $tag $wns_before $hold_before]
}
puts [format "%s wns %.1f tns %.1f hold %.1f cells %d overflow_markers %d" $tag $wns $tns $hold $cells $overflow]
if {$route_step eq "detailed"} {
    puts [format "%s drc %d" $tag [detailed_route_num_drvs]]
}

if {$route_step ne "detailed"} {
    save_stage $stage
    write_verilog $out_dir/$design.v
}
