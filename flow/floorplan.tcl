# ==========================================================================
# floorplan.tcl    Outline, macro rows, taps and pins of ouzel_dsch
# ==========================================================================

set load_from netlist
set load_corners slow
source flow/load.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [[ord::get_db] getDbuPerMicron]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site_name]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

set core_rows  [expr {int(($die_height - 2 * $core_margin) / $row_height)}]
set core_sites [expr {int(($die_width  - 2 * $core_margin) / $site_width)}]
initialize_floorplan -site $site_name -rows $core_rows -sites $core_sites -core_space $core_margin
source $tracks_script
set_routing_layers -signal $route_min_layer-$route_max_layer

set core     [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set die      [$block getDieArea]
set die_urx  [um [$die xMax]]
set die_ury  [um [$die yMax]]

# --------------------------------------------------------------------------
# Macro rows
# --------------------------------------------------------------------------

# Instances whose path starts with one of the patterns, in the patterns' order; synthesis flattens with a dot
proc find_macros {patterns master_glob} {
    set found {}
    foreach pattern $patterns {
        set path    [string map {/ .} $pattern]
        set matched {}
        foreach inst [[ord::get_db_block] getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] && [string match $master_glob [$master getName]] && [string match $path.* [$inst getName]]} {
                lappend matched [$inst getName]
            }
        }
        if {![llength $matched]} {
            error "no $master_glob macro matches $pattern"
        }
        lappend found {*}[lsort -dictionary $matched]
    }
    return $found
}

proc macro_width {name} {
    um [[[[ord::get_db_block] findInst $name] getMaster] getWidth]
}

proc macro_height {name} {
    um [[[[ord::get_db_block] findInst $name] getMaster] getHeight]
}

# Flush with the north or the south core edge; place_macro then puts the pins on track, up to one M4 pitch away
proc place_at {name x edge orientation} {
    global site_width core_lly core_ury
    set snap [um [[[ord::get_db_tech] findLayer M4] getPitch]]
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {$edge eq "north" ? $core_ury - [macro_height $name] - $snap : $core_lly}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Reach of a macro's signal pins into it from its west edge, on M4
proc pin_reach {name} {
    set reach 0
    foreach mterm [[[[ord::get_db_block] findInst $name] getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M4" && [$box xMin] == 0} {
                    set reach [expr {max($reach, [$box xMax])}]
                }
            }
        }
    }
    return $reach
}

# Distance from a west edge to the first M3 track at or east of it, in database units
proc m3_track_offset {x_dbu} {
    set grid   [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M3]]
    set origin [lindex [$grid getGridX] 0]
    set pitch  [expr {[lindex [$grid getGridX] 1] - $origin}]
    expr {($origin - $x_dbu) % $pitch}
}

# The register files' pins are 24 nm stubs at the west edge, and their M4 supply stripes start 48 nm in.
# An M3 track through a pin gave the router a via there whose M4 cover met the stripes (runs 9 to 11,
# every violation at u_level9a and u_level9b); a track between pin and stripe leaves it M4 access alone.
proc clear_of_pins {name x} {
    global dbu site_width
    set reach [pin_reach $name]
    for {set step 0} {$step < 4} {incr step} {
        set candidate [expr {(round($x / $site_width) - $step) * $site_width}]
        if {[m3_track_offset [expr {round($candidate * $dbu)}]] > $reach} {
            return $candidate
        }
    }
    error "no site within four of $x keeps the M3 tracks off the pins of $name"
}

# Heap macros from the east edge, pins facing west over a channel each
proc place_heap {names edge} {
    global core_urx pin_channel dbu
    set x $core_urx
    foreach name [lreverse $names] {
        set x [clear_of_pins $name [expr {$x - [macro_width $name]}]]
        place_at $name $x $edge R0
        set placed [[[ord::get_db_block] findInst $name] getLocation]
        if {[m3_track_offset [lindex $placed 0]] <= [pin_reach $name]} {
            error "an M3 track crosses the pins of $name after placement"
        }
        set x [expr {$x - $pin_channel}]
    }
    return $x
}

# Facing pairs from the west (MY then R0); an odd last bank faces the first heap macro instead
proc place_rams {names x_start x_heap edge} {
    global pin_channel pair_gap
    set x $x_start
    if {[llength $names] % 2} {
        set last  [lindex $names end]
        set names [lrange $names 0 end-1]
        place_at $last [expr {$x_heap - [macro_width $last]}] $edge MY
    }
    foreach {west east} $names {
        place_at $west $x $edge MY
        set x [expr {$x + [macro_width $west] + $pin_channel}]
        place_at $east $x $edge R0
        set x [expr {$x + [macro_width $east] + $pair_gap}]
    }
    return $x
}

set north_ram_names  [find_macros $north_rams $ram_master]
set south_ram_names  [find_macros $south_rams $ram_master]
set north_heap_names [find_macros $north_heap $heap_master_glob]
set south_heap_names [find_macros $south_heap $heap_master_glob]

# Each row ends one pin channel short of its heap macros, so that every pin edge faces a channel of the same width
proc row_width {names} {
    global pin_channel pair_gap
    set width 0
    foreach name $names {
        set width [expr {$width + [macro_width $name]}]
    }
    set pairs [expr {[llength $names] / 2}]
    expr {$width + $pairs * $pin_channel + max(0, $pairs - 1) * $pair_gap}
}

proc row_start {names heap_x} {
    global core_llx pair_gap
    set start [expr {$heap_x - [row_width $names] - ([llength $names] % 2 ? $pair_gap : 0)}]
    if {$start < $core_llx} {
        error "macro row is [format %.2f [expr {$core_llx - $start}]] um wider than the core"
    }
    return $start
}

set north_heap_x [place_heap $north_heap_names north]
set south_heap_x [place_heap $south_heap_names south]
place_rams $north_ram_names [row_start $north_ram_names $north_heap_x] $north_heap_x north
place_rams $south_ram_names [row_start $south_ram_names $south_heap_x] $south_heap_x south

# Every macro must be in a row
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        error "macro [$inst getName] is in no row"
    }
}

# Keep-outs, as macro halos and as row cuts by the tap cells
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set halo [expr {round($macro_halo * $dbu)}]
        set side [expr {round($channel_halo * $dbu)}]
        odb::dbBox_create $inst $side $halo $side $halo
        $inst setPlacementStatus FIRM
    }
}

# --------------------------------------------------------------------------
# Routing blockages at the die edge
# --------------------------------------------------------------------------

# The rows stand flush with the core, so about 0.55 um of core margin lies between each macro and the die
# edge, with no cell row in it. Global routing took that strip for a channel on M2 to M4 under the whole
# south row, and nets of the pin channels ran along it to the logic west of the row, 12 tracks over its
# capacity at the channel mouths (run 25). Each macro's obstructions are carried out to the die edge. On
# its pin layer the blockage stops short of the macro, since a pin in the corner broke the wide-metal
# spacing to it.
proc macro_layers {master} {
    set obstructed {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend obstructed $layer
        }
    }
    set pinned {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pinned [$box getTechLayer]
            }
        }
    }
    list [lsort -unique $obstructed] [lsort -unique $pinned]
}

set row_reach [expr {round($row_height * $dbu)}]
set clearance [expr {round($edge_clearance * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [macro_layers [$inst getMaster]] obstructed pinned
    set box [$inst getBBox]
    foreach layer $obstructed {
        set gap [expr {$layer in $pinned ? $clearance : 0}]
        set strips {}
        if {[$box yMin] - [$core yMin] < $row_reach} {
            lappend strips [list [$box xMin] [$die yMin] [$box xMax] [expr {[$box yMin] - $gap}]]
        }
        if {[$core yMax] - [$box yMax] < $row_reach} {
            lappend strips [list [$box xMin] [expr {[$box yMax] + $gap}] [$box xMax] [$die yMax]]
        }
        if {[$box xMin] - [$core xMin] < $row_reach} {
            lappend strips [list [$die xMin] [$box yMin] [expr {[$box xMin] - $gap}] [$box yMax]]
        }
        if {[$core xMax] - [$box xMax] < $row_reach} {
            lappend strips [list [expr {[$box xMax] + $gap}] [$box yMin] [$die xMax] [$box yMax]]
        }
        foreach strip $strips {
            odb::dbObstruction_create $block $layer {*}$strip
        }
    }
}

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $channel_halo \
    -halo_width_y   $macro_halo

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    lsort -unique $names
}

# Burst bus: bit i on the north and south edges at the same x, so that it runs straight, and off the straps
proc strap_spans {width spacing pitch offset} {
    global core_llx core_urx
    set spans {}
    for {set x [expr {$core_llx + $offset}]} {$x < $core_urx} {set x [expr {$x + $pitch}]} {
        lappend spans [list $x [expr {$x + $width}]]
        lappend spans [list [expr {$x + $width + $spacing}] [expr {$x + 2 * $width + $spacing}]]
    }
    return $spans
}
set straps(M5) [strap_spans $m5_width $m5_spacing $m5_pitch $m5_offset]
set straps(M7) [strap_spans $m7_width $m7_spacing $m7_pitch $m7_offset]

proc free_track {layer target} {
    global tech block straps used_x
    set grid   [$block findTrackGrid [$tech findLayer $layer]]
    set clear  [expr {[um [[$tech findLayer $layer] getSpacing]] + [um [[$tech findLayer $layer] getWidth]] / 2}]
    foreach x [$grid getGridX] {
        set x [um $x]
        if {$x < $target || [info exists used_x($layer,$x)]} {
            continue
        }
        set blocked 0
        if {[info exists straps($layer)]} {
            foreach strap $straps($layer) {
                if {$x > [lindex $strap 0] - $clear && $x < [lindex $strap 1] + $clear} {
                    set blocked 1
                }
            }
        }
        if {!$blocked} {
            set used_x($layer,$x) 1
            return $x
        }
    }
    error "no free $layer track east of $target"
}

set burst_span  [expr {$burst_width * $burst_pitch / [llength $burst_layers]}]
set burst_start [expr {($die_urx - $burst_span) / 2}]
for {set bit 0} {$bit < $burst_width} {incr bit} {
    set layer  [lindex $burst_layers [expr {$bit % [llength $burst_layers]}]]
    set target [expr {$burst_start + $bit * $burst_pitch / [llength $burst_layers]}]
    set x      [free_track $layer $target]
    place_pin -pin_name "burst_in\[$bit\]"  -layer $layer -location [list $x $die_ury] -force_to_die_boundary
    place_pin -pin_name "burst_out\[$bit\]" -layer $layer -location [list $x 0]        -force_to_die_boundary
}

# West and east pins along the middle band
set band_bottom [expr {$core_lly + [tcl::mathfunc::max {*}[lmap name [concat $south_ram_names $south_heap_names] { macro_height $name }]] + $macro_halo}]
set band_top    [expr {$core_ury - [tcl::mathfunc::max {*}[lmap name [concat $north_ram_names $north_heap_names] { macro_height $name }]] - $macro_halo}]

set west_names [port_names $west_pins]
set east_names [port_names $east_pins]
if {[llength $west_names] != $west_pin_count || [llength $east_names] != $east_pin_count} {
    error "west edge has [llength $west_names] pins and east [llength $east_names], against $west_pin_count and $east_pin_count"
}
set_io_pin_constraint -pin_names $west_names -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names $east_names -region right:$band_bottom-$band_top
place_pins -hor_layers $side_pin_layers -ver_layers $burst_layers \
    -min_distance $side_pin_spacing -min_distance_in_tracks

# --------------------------------------------------------------------------
# Burst bus stages
# --------------------------------------------------------------------------

# Left free, 485 of the 528 output registers went into the south pin channels, up to 20 um from their
# pins, and each bit then crossed the RAMs on M6, the only free horizontal layer over them; the input
# stage did the same in the north row. Each stage gets a band along its row, over the pins' span and
# deep enough for its scan registers at the placement density, so that every bit runs straight.
proc burst_band {stage edge} {
    global block dbu burst_width scan_swap place_density row_height core_lly band_bottom band_top

    set insts {}
    set area  0.0
    foreach inst [$block getInsts] {
        if {[string match [string map {/ .} $stage]* [$inst getName]]} {
            lappend insts $inst
            set master    [[$inst getMaster] getName]
            set scan_cell [[ord::get_db] findMaster [regsub {^[^_]+} $master [dict get $scan_swap [regsub {_ASAP7.*} $master {}]]]]
            set area      [expr {$area + [um [$scan_cell getWidth]] * [um [$scan_cell getHeight]]}]
        }
    }
    if {[llength $insts] != $burst_width} {
        error "[llength $insts] burst registers match $stage, not $burst_width"
    }

    set pins [lmap name [port_names {burst_out*}] { um [[[$block findBTerm $name] getBBox] xMin] }]
    set x0   [tcl::mathfunc::min {*}$pins]
    set x1   [tcl::mathfunc::max {*}$pins]
    set rows [expr {int(ceil($area / (($x1 - $x0) * $place_density * $row_height)))}]
    if {$edge eq "south"} {
        set y0 [expr {$core_lly + ceil(($band_bottom - $core_lly) / $row_height) * $row_height}]
        set y1 [expr {$y0 + $rows * $row_height}]
    } else {
        set y1 [expr {$core_lly + floor(($band_top - $core_lly) / $row_height) * $row_height}]
        set y0 [expr {$y1 - $rows * $row_height}]
    }

    # The scan swap makes the registers anew, so placement fills the group
    set name   band_[file tail $stage]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    odb::dbGroup_create $region $name
    puts [format "FLOORPLAN %s %.1f to %.1f um by %.2f to %.2f um, %d rows" $name $x0 $x1 $y0 $y1 $rows]
}

foreach {stage edge} $burst_stages {
    burst_band $stage $edge
}

save_stage floorplan
