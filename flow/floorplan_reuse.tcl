# ==========================================================================
# floorplan_reuse.tcl    New netlist in the base revision's floorplan
# ==========================================================================

set load_from netlist
set load_corners slow
source flow/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$db getDbuPerMicron]

set in_dir $build_dir/floorplan
set handle [open $in_dir/base_objects.txt]
set base   [split [string trim [read $handle]] \n]
close $handle

proc base_lines {kind} {
    lmap line $::base {
        if {[lindex $line 0] ne $kind} {
            continue
        }
        lrange $line 1 end
    }
}

# --------------------------------------------------------------------------
# Objects that the floorplan DEF only places
# --------------------------------------------------------------------------

foreach entry [base_lines supply] {
    lassign $entry name type
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
}
foreach entry [base_lines supply_pin] {
    lassign $entry net_name name io_type type
    set bterm [odb::dbBTerm_create [$block findNet $net_name] $name]
    $bterm setIoType $io_type
    $bterm setSigType $type
    $bterm setSpecial
}

foreach entry [base_lines tap] {
    lassign $entry name master
    odb::dbInst_create $block [$db findMaster $master] $name
}

foreach entry [base_lines region] {
    lassign $entry name type boxes
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
}
foreach entry [base_lines group] {
    lassign $entry name region_name
    odb::dbGroup_create [$block findRegion $region_name] $name
}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Die, rows, tracks, pins, macros with their halos, taps, routing blockages and the supply grid
read_def -floorplan_initialize $in_dir/base.def
set_routing_layers -signal $route_min_layer-$route_max_layer

# The read places as a DEF gives, which has no FIRM; each macro and tap takes its base status
foreach entry [concat [base_lines macro] [base_lines tap]] {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus [lindex $entry 5]
    }
}

foreach entry [base_lines connect] {
    lassign $entry net_name inst_pattern pin_pattern region_name
    set kind [expr {[[$block findNet $net_name] getSigType] eq "GROUND" ? "-ground" : "-power"}]
    if {$region_name eq ""} {
        add_global_connection -net $net_name -inst_pattern $inst_pattern -pin_pattern $pin_pattern $kind
    } else {
        add_global_connection -net $net_name -inst_pattern $inst_pattern -pin_pattern $pin_pattern -region $region_name $kind
    }
}
global_connect

# --------------------------------------------------------------------------
# Check against the base
# --------------------------------------------------------------------------

set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "FLOORPLAN DIFF $text"
}

proc box_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
if {[box_of $die] ne [lindex [base_lines die] 0]} {
    fault "die [box_of $die] against [lindex [base_lines die] 0]"
}
if {[box_of $core] ne [lindex [base_lines core] 0]} {
    fault "core [box_of $core] against [lindex [base_lines core] 0]"
}

set rows [lmap row [$block getRows] {
    list [$row getName] {*}[$row getOrigin] [$row getOrient] [$row getSiteCount] [$row getSpacing]
}]
if {[lsort $rows] ne [lsort [base_lines row]]} {
    fault "rows differ: [llength $rows] against [llength [base_lines row]]"
}

set tracks [lmap grid [$block getTrackGrids] {
    list [[$grid getTechLayer] getName] [$grid getGridX] [$grid getGridY]
}]
if {[lsort $tracks] ne [lsort [base_lines tracks]]} {
    fault "track grids differ: [llength $tracks] against [llength [base_lines tracks]]"
}

# Every pin: status and shapes
set pins 0
foreach entry [base_lines pin] {
    lassign $entry name status shapes
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fault "pin $name is not in the new netlist"
        continue
    }
    set found {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend found [list [[$box getTechLayer] getName] {*}[box_of $box]]
        }
        set found_status [$bpin getPlacementStatus]
    }
    if {[lsort $found] ne $shapes || $found_status ne $status} {
        fault "pin $name [llength $found] shapes $found_status against [llength $shapes] $status"
    }
    incr pins
}
if {[llength [$block getBTerms]] != [llength [base_lines pin]]} {
    fault "[llength [$block getBTerms]] pins against [llength [base_lines pin]]"
}

# Every macro and tap: master, place, orientation, status and halo
set macros 0
foreach entry [base_lines macro] {
    lassign $entry name master x y orient status halo
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fault "macro $name is not in the new netlist"
        continue
    }
    set found_halo [expr {[$inst getHalo] eq "NULL" ? {} : [box_of [$inst getHalo]]}]
    set found [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] $found_halo]
    if {$found ne [list $master $x $y $orient $status $halo]} {
        fault "macro $name $found against $master $x $y $orient $status $halo"
    }
    incr macros
}
set taps 0
set new_macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr new_macros
    }
}
if {$new_macros != [llength [base_lines macro]]} {
    fault "$new_macros macros against [llength [base_lines macro]]"
}
foreach entry [base_lines tap] {
    set inst  [$block findInst [lindex $entry 0]]
    set found [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {$found ne [lrange $entry 1 end]} {
        fault "tap [lindex $entry 0] $found against [lrange $entry 1 end]"
    }
    incr taps
}

# Routing and placement blockages, bands and the supply grid
set obstructions [lmap obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    list [[$box getTechLayer] getName] {*}[box_of $box]
}]
if {[lsort $obstructions] ne [lsort [base_lines obstruction]]} {
    fault "[llength $obstructions] routing blockages against [llength [base_lines obstruction]]"
}
set blockages [lmap blockage [$block getBlockages] {
    list {*}[box_of [$blockage getBBox]] [$blockage isSoft] [$blockage getMaxDensity]
}]
if {[lsort $blockages] ne [lsort [base_lines blockage]]} {
    fault "[llength $blockages] placement blockages against [llength [base_lines blockage]]"
}
foreach entry [base_lines group] {
    lassign $entry name region_name
    set group [$block findGroup $name]
    if {$group eq "NULL" || [[$group getRegion] getName] ne $region_name} {
        fault "group $name is not on region $region_name"
    }
}

set grid {}
foreach entry [base_lines supply] {
    set net [$block findNet [lindex $entry 0]]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getBlockVia] ne "NULL" ? [[$box getBlockVia] getName] : [[$box getTechVia] getName]}]
                lappend grid [list supply_via [$net getName] $via {*}[$box getViaXY]]
            } else {
                lappend grid [list supply_wire [$net getName] [[$box getTechLayer] getName] {*}[box_of $box]]
            }
        }
    }
}
set base_grid [concat [lmap entry [base_lines supply_via] { linsert $entry 0 supply_via }] \
    [lmap entry [base_lines supply_wire] { linsert $entry 0 supply_wire }]]
if {[lsort $grid] ne [lsort $base_grid]} {
    fault "supply grid has [llength $grid] shapes against [llength $base_grid]"
}

# Every instance on both supplies
set unpowered 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
if {$unpowered} {
    fault "$unpowered supply pins are on no net"
}

# --------------------------------------------------------------------------
# Utilization of the new netlist, before the scan swap
# --------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match $tap_master [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - $macro_area}]

puts [format "FLOORPLAN reuse die %s, %d pins, %d macros, %d taps, %d rows, %d track grids, %d routing blockages, %d grid shapes" \
    [box_of $die] $pins $macros $taps [llength $rows] [llength $tracks] [llength $obstructions] [llength $grid]]
puts [format "FLOORPLAN cells %d area %.0f um2, %.1f%% of the core outside the macros" \
    $cells $cell_area [expr {100 * $cell_area / $free_area}]]

if {[llength $faults]} {
    error "[llength $faults] differences from the base floorplan"
}

save_stage pdn
