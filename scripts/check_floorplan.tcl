# ==========================================================================
# check_floorplan.tcl    Placed design against the floorplan and scan targets
# ==========================================================================

# Usage: openroad -exit scripts/check_floorplan.tcl, with DEF set to the placed layout
source flow/settings.tcl
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/place/$design.def"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [[ord::get_db] getDbuPerMicron]
set misses {}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc miss {text} {
    global misses
    lappend misses $text
    puts "MISS $text"
}

proc near {a b {tolerance 0.05}} {
    expr {abs($a - $b) <= $tolerance}
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]

# --------------------------------------------------------------------------
# Outline and utilization
# --------------------------------------------------------------------------

set width  [um [$die dx]]
set height [um [$die dy]]
if {![near $width $die_width 0.6] || ![near $height $die_height 0.6]} {
    miss [format "die %.2f x %.2f um, settings %.2f x %.2f" $width $height $die_width $die_height]
}
if {$width <= $height} {
    miss "long side of the die is not east-west"
}

set macros     {}
set macro_area 0.0
set cell_area  0.0
set flops      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match $tap_master [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
        lappend flops $inst
    }
}
set free_area   [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {100 * $cell_area / $free_area}]
puts [format "CHECK utilization %.1f%% of %.0f um2 outside the macros" $utilization $free_area]
if {$utilization > $utilization_limit} {
    miss [format "utilization %.1f%% over %.1f%%" $utilization $utilization_limit]
}

# --------------------------------------------------------------------------
# Macros: rows, orientation, channels and keep-outs
# --------------------------------------------------------------------------

proc instance_of {pattern} {
    set path [string map {/ .} $pattern]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $path.* [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    lmap name [lsort -dictionary $found] { [ord::get_db_block] findInst $name }
}

proc row_of {patterns} {
    set row {}
    foreach pattern $patterns {
        lappend row {*}[instance_of $pattern]
    }
    return $row
}

# Pairs face each other (MY then R0), a lone last bank faces the first heap macro, and heap pins face west
proc check_row {name rams heap edge} {
    global core_lly core_ury pin_channel
    set count [llength $rams]
    for {set index 0} {$index < $count} {incr index} {
        set inst   [lindex $rams $index]
        set wanted [expr {$index % 2 ? "R0" : "MY"}]
        if {[$inst getOrient] ne $wanted} {
            miss "[$inst getName] is [$inst getOrient], not $wanted"
        }
    }
    foreach inst $heap {
        if {[$inst getOrient] ne "R0"} {
            miss "[$inst getName] is [$inst getOrient], not R0"
        }
    }
    foreach inst [concat $rams $heap] {
        set box [$inst getBBox]
        set gap [expr {$edge eq "north" ? $core_ury - [um [$box yMax]] : [um [$box yMin]] - $core_lly}]
        if {$gap < 0 || $gap > 0.1} {
            miss [format "%s stands %.3f um off the %s core edge" [$inst getName] $gap $edge]
        }
    }

    # Channel in front of each pin edge
    set ordered [concat $rams $heap]
    for {set index 1} {$index < [llength $ordered]} {incr index} {
        set west [lindex $ordered [expr {$index - 1}]]
        set east [lindex $ordered $index]
        if {[$east getOrient] eq "R0" && ([$west getOrient] eq "MY" || [lsearch $heap $east] >= 0)} {
            set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
            if {![near $channel $pin_channel 0.3]} {
                miss [format "channel between %s and %s is %.2f um" [$west getName] [$east getName] $channel]
            }
        }
    }
}

set north_ram_insts [row_of $north_rams]
set south_ram_insts [row_of $south_rams]
set north_heap_insts [row_of $north_heap]
set south_heap_insts [row_of $south_heap]
if {[llength [concat $north_ram_insts $south_ram_insts $north_heap_insts $south_heap_insts]] != [llength $macros]} {
    miss "the rows hold [llength [concat $north_ram_insts $south_ram_insts $north_heap_insts $south_heap_insts]] of [llength $macros] macros"
}
check_row north $north_ram_insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $north_heap_insts] north
check_row south $south_ram_insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $south_heap_insts] south

# No cell inside a keep-out, no macro outside the core
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "[$inst getName] leaves the core"
    }
    set keep_out([$inst getName]) [list \
        [expr {[$box xMin] - round($channel_halo * $dbu) + 1}] [expr {[$box yMin] - round($macro_halo * $dbu) + 1}] \
        [expr {[$box xMax] + round($channel_halo * $dbu) - 1}] [expr {[$box yMax] + round($macro_halo * $dbu) - 1}]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach {name zone} [array get keep_out] {
        lassign $zone x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            incr intruders
            if {$intruders <= 5} {
                miss "[$inst getName] lies in the keep-out of $name"
            }
        }
    }
}

# Strip between a macro and the die edge closed on the macro's own layers, up to the clearance that the
# floorplan leaves on its pin layer
set row_reach [[[lindex [$block getRows] 0] getSite] getHeight]
set clearance [expr {round($edge_clearance * $dbu)}]
set unclosed  0
foreach inst $macros {
    set box    [$inst getBBox]
    set strips {}
    if {[$box yMin] - [$core yMin] < $row_reach} {
        lappend strips [list [$box xMin] [$die yMin] [$box xMax] [expr {[$box yMin] - $clearance}]]
    }
    if {[$core yMax] - [$box yMax] < $row_reach} {
        lappend strips [list [$box xMin] [expr {[$box yMax] + $clearance}] [$box xMax] [$die yMax]]
    }
    if {[$box xMin] - [$core xMin] < $row_reach} {
        lappend strips [list [$die xMin] [$box yMin] [expr {[$box xMin] - $clearance}] [$box yMax]]
    }
    if {[$core xMax] - [$box xMax] < $row_reach} {
        lappend strips [list [expr {[$box xMax] + $clearance}] [$box yMin] [$die xMax] [$box yMax]]
    }
    foreach obstruction [[$inst getMaster] getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
        }
        foreach strip $strips {
            set closed 0
            foreach blockage [$block getObstructions] {
                set cover [$blockage getBBox]
                if {[$cover getTechLayer] eq $layer && [$cover xMin] <= [lindex $strip 0] && [$cover yMin] <= [lindex $strip 1] \
                        && [$cover xMax] >= [lindex $strip 2] && [$cover yMax] >= [lindex $strip 3]} {
                    set closed 1
                }
            }
            if {!$closed} {
                incr unclosed
            }
        }
    }
}
if {$unclosed} {
    miss "$unclosed strips between a macro and the die edge are open to routing on the macro's layers"
}

# Each burst stage inside its band
foreach {stage edge} $burst_stages {
    set region [$block findRegion band_[file tail $stage]]
    if {$region eq "NULL"} {
        miss "no band for $stage"
        continue
    }
    set band    [lindex [$region getBoundaries] 0]
    set outside 0
    set count   0
    foreach inst [$block getInsts] {
        if {![string match [string map {/ .} $stage]* [$inst getName]]} {
            continue
        }
        incr count
        set box [$inst getBBox]
        if {[$box xMin] < [$band xMin] || [$box yMin] < [$band yMin] || [$box xMax] > [$band xMax] || [$box yMax] > [$band yMax]} {
            incr outside
        }
    }
    puts [format "CHECK %s: %d registers, %d outside its band at %.2f to %.2f um" $stage $count $outside [um [$band yMin]] [um [$band yMax]]]
    if {$count != $burst_width || $outside} {
        miss "$stage has $count registers, $outside of them outside its band"
    }
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

proc pin_place {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} {
        return {}
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            return [list [[$box getTechLayer] getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    return {}
}

proc edge_of {x y} {
    global die dbu
    set left   [expr {$x - [um [$die xMin]]}]
    set right  [expr {[um [$die xMax]] - $x}]
    set bottom [expr {$y - [um [$die yMin]]}]
    set top    [expr {[um [$die yMax]] - $y}]
    set least  [tcl::mathfunc::min $left $right $bottom $top]
    if {$least > 0.2} {
        return inside
    }
    lindex {west east south north} [lsearch [list $left $right $bottom $top] $least]
}

proc check_side {patterns edge layers} {
    set count 0
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched || [$term getSigType] in {POWER GROUND}} {
            continue
        }
        incr count
        lassign [pin_place $name] layer x y
        if {$layer eq ""} {
            miss "$name is not placed"
        } elseif {[edge_of $x $y] ne $edge} {
            miss "$name is on the [edge_of $x $y] edge, not $edge"
        } elseif {$layer ni $layers} {
            miss "$name is on $layer, not [join $layers { or }]"
        }
    }
    return $count
}

set west_count [check_side $west_pins west $side_pin_layers]
set east_count [check_side $east_pins east $side_pin_layers]
if {$west_count != $west_pin_count || $east_count != $east_pin_count} {
    miss "$west_count pins west and $east_count east, against $west_pin_count and $east_pin_count"
}
check_side {burst_in*}  north $burst_layers
check_side {burst_out*} south $burst_layers

# Each burst bit runs straight
for {set bit 0} {$bit < $burst_width} {incr bit} {
    lassign [pin_place "burst_in\[$bit\]"]  in_layer in_x
    lassign [pin_place "burst_out\[$bit\]"] out_layer out_x
    if {$in_layer ne $out_layer || ![near $in_x $out_x 0.001]} {
        miss "burst bit $bit enters at $in_layer $in_x and leaves at $out_layer $out_x"
    }
}

# --------------------------------------------------------------------------
# Routing layers and grid
# --------------------------------------------------------------------------

set top_level [[$tech findLayer $route_max_layer] getRoutingLevel]
if {$route_max_layer ne [lindex [split $signal_layers -] end]} {
    miss "routing stops at $route_max_layer, the signal layers at [lindex [split $signal_layers -] end]"
}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [pin_place [$term getName]] layer
    if {$layer ne "" && [[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        miss "[$term getName] is on $layer, over $route_max_layer"
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} {
                continue
            }
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                miss "[$net getName] has wire on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
}

# M5 straps take at most a fifth of the M5 tracks that the burst bus crosses on (design review 12d).
# The register files' own straps lie east of the burst pins and count in the whole width only.
set m5       [$tech findLayer M5]
set m5_clear [expr {[$m5 getSpacing] + [$m5 getWidth] / 2}]
set tracks   [[$block findTrackGrid $m5] getGridX]
set burst_x  {}
foreach term [$block getBTerms] {
    if {[string match burst_* [$term getName]]} {
        lappend burst_x [[$term getBBox] xMin]
    }
}
if {![llength $burst_x]} {
    miss "no burst pin to measure the M5 straps against"
    set burst_x {0 0}
}
set burst_min [tcl::mathfunc::min {*}$burst_x]
set burst_max [tcl::mathfunc::max {*}$burst_x]
set blocked  {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box getDY] < 10 * $dbu} {
                continue
            }
            foreach x $tracks {
                if {$x > [$box xMin] - $m5_clear && $x < [$box xMax] + $m5_clear} {
                    dict set blocked $x 1
                }
            }
        }
    }
}
set span_tracks 0
set span_taken  0
foreach x $tracks {
    if {$x >= $burst_min && $x <= $burst_max} {
        incr span_tracks
        if {[dict exists $blocked $x]} {
            incr span_taken
        }
    }
}
set m5_taken [expr {double($span_taken) / max(1, $span_tracks)}]
puts [format "CHECK M5 straps take %.1f%% of the tracks over the burst pins, %.1f%% over the whole width" \
    [expr {100 * $m5_taken}] [expr {100.0 * [dict size $blocked] / [llength $tracks]}]]
if {$m5_taken > 0.2} {
    miss [format "M5 straps take %.1f%% of the tracks over the burst pins" [expr {100 * $m5_taken}]]
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        miss "$name has no block pin"
        continue
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    miss "$name pin on [[$box getTechLayer] getName], not M9"
                }
            }
        }
    }
}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# The source of a net behind buffers and inverters: an instance, or a port as port:NAME
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return port:[$term getName]
            }
        }
        set driver "NULL"
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net "NULL"
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} {
                set net [$term getNet]
            }
        }
    }
    return ""
}

set plain    0
set stitched 0
set unshifted {}
foreach inst $flops {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        incr plain
        continue
    }
    if {[source_of [[$inst findITerm SI] getNet]] ne $inst} {
        incr stitched
    }
    if {[source_of [[$inst findITerm SE] getNet]] ne "port:scan_en"} {
        lappend unshifted [$inst getName]
    }
}
if {$plain} {
    miss "$plain flops have no scan input"
}
if {[llength $unshifted]} {
    miss "[llength $unshifted] scan flops shift without scan_en, such as [lindex $unshifted 0]"
}

# Chains, once stitched: each from scan_in to scan_out, balanced within one flop
proc chain_length {net} {
    set length 0
    set steps  0
    while {$net ne "NULL" && [incr steps] < 1000000} {
        if {[llength [$net getBTerms]] && $length} {
            return $length
        }
        set next "NULL"
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[[$term getMTerm] getName] eq "SI"} {
                incr length
                set next [[$inst findITerm QN] getNet]
                break
            }
            set outputs [lmap out [$inst getITerms] { expr {[$out isOutputSignal] ? $out : [continue]} }]
            if {[llength $outputs] == 1 && ![[$inst getMaster] isBlock]} {
                set next [[lindex $outputs 0] getNet]
            }
        }
        set net $next
    }
    return -$length
}

if {$stitched} {
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        lappend lengths [chain_length [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    }
    set total [tcl::mathop::+ {*}$lengths]
    puts "CHECK chains $lengths"
    if {[lsearch -regexp $lengths {^-}] >= 0} {
        miss "a chain does not reach scan_out: $lengths"
    }
    if {$total != [llength $flops]} {
        miss "chains hold $total of [llength $flops] flops"
    }
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        miss "chains are not balanced: $lengths"
    }
} else {
    puts "CHECK chains not stitched yet, [llength $flops] scan flops"
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if {[llength $misses]} {
    puts "FLOORPLAN CHECK FAIL: [llength $misses] misses"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
