# ==========================================================================
# load.tcl    Libraries, a stage's database and the constraints
# ==========================================================================

source flow/settings.tcl
set_thread_count $thread_count

# Timing views at SS and FF, macros last; the macros have one view, which serves both corners.
# The stages up to chain stitching time the slow corner alone; hold is repaired after the tree.
if {![info exists load_corners]} {
    set load_corners {slow fast}
}
define_corners {*}$load_corners
foreach corner $load_corners {
    foreach lib [concat [set ${corner}_libs] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}

# Design, from the netlist or from the stage before
if {$load_from eq "netlist"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $build_dir/synth/$design.v
    link_design $design
} else {
    read_db $build_dir/$load_from/$design.odb
}

set_dont_use $dont_use_cells

# Constraints; a query in them that matches nothing stops the flow
set queries   {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set unmatched {}
foreach query $queries {
    rename $query ::unchecked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::unchecked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
if {![info exists load_sdc]} {
    set load_sdc constraints/func.sdc
}
read_sdc $load_sdc
foreach query $queries {
    rename $query {}
    rename ::unchecked_$query $query
}
if {[llength $unmatched]} {
    error "constraints match nothing: [join $unmatched {; }]"
}

# Wire values
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Tracks come with the floorplan
if {$load_from ne "netlist"} {
    set_routing_layers -signal $route_min_layer-$route_max_layer
}

# Registers that keep a setup margin for the final revision are repaired against a larger setup
# uncertainty at their clock pins, which each stage takes off again before its reports
proc margin_uncertainty {action} {
    global margin_groups margin_clock_uncertainty
    foreach {group pattern} $margin_groups {
        set clock_pins [get_pins -of_objects [get_cells $pattern -filter "is_sequential == 1"] -filter "is_register_clock == 1"]
        if {$action eq "tighten"} {
            set_clock_uncertainty -setup $margin_clock_uncertainty $clock_pins
        } else {
            unset_clock_uncertainty -setup $clock_pins
        }
    }
}

# Stage output
proc save_stage {stage} {
    global build_dir design
    file mkdir $build_dir/$stage
    write_db  $build_dir/$stage/$design.odb
    write_def $build_dir/$stage/$design.def
}
