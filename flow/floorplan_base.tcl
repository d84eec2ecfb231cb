# ==========================================================================
# floorplan_base.tcl    Base revision's floorplan and grid without its netlist
# ==========================================================================

source flow/settings.tcl
set_thread_count $thread_count

set base_dir $::env(BASE_BUILD_DIR)
set out_dir  $build_dir/floorplan
file mkdir $out_dir

read_db $base_dir/pdn/$design.odb

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Objects that the floorplan DEF cannot bring into a new netlist
# --------------------------------------------------------------------------

# A DEF read as a floorplan only places what the new netlist already holds, so the taps, the supply
# nets and their pins, the burst bands and the supply connection rules are listed here and made anew
# under the same names before it is read.
set listing [open $out_dir/base_objects.txt w]

set die [$block getDieArea]
puts $listing [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core [$block getCoreArea]
puts $listing [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

foreach row [$block getRows] {
    puts $listing [list row [$row getName] {*}[$row getOrigin] [$row getOrient] [$row getSiteCount] [$row getSpacing]]
}

foreach grid [$block getTrackGrids] {
    puts $listing [list tracks [[$grid getTechLayer] getName] [$grid getGridX] [$grid getGridY]]
}

foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    puts $listing [list supply [$net getName] [$net getSigType]]
    foreach bterm [$net getBTerms] {
        puts $listing [list supply_pin [$net getName] [$bterm getName] [$bterm getIoType] [$bterm getSigType]]
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getBlockVia] ne "NULL" ? [[$box getBlockVia] getName] : [[$box getTechVia] getName]}]
                puts $listing [list supply_via [$net getName] $via {*}[$box getViaXY]]
            } else {
                puts $listing [list supply_wire [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

foreach rule [$block getGlobalConnects] {
    set region [$rule getRegion]
    puts $listing [list connect [[$rule getNet] getName] [$rule getInstPattern] [$rule getPinPattern] \
        [expr {$region eq "NULL" ? "" : [$region getName]}]]
}

foreach region [$block getRegions] {
    set boxes {}
    foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts $listing [list region [$region getName] [$region getRegionType] $boxes]
}
foreach group [$block getGroups] {
    set region [$group getRegion]
    puts $listing [list group [$group getName] [expr {$region eq "NULL" ? "" : [$region getName]}]]
}

foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $listing [list obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $listing [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] [$blockage getMaxDensity]]
}

# --------------------------------------------------------------------------
# Macros, taps and pins, for the check after the read
# --------------------------------------------------------------------------

set macros 0
set taps   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set halo [$inst getHalo]
        set halo [expr {$halo eq "NULL" ? {} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
        puts $listing [list macro [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] $halo]
        incr macros
    } elseif {[string match $tap_master [$master getName]]} {
        puts $listing [list tap [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        incr taps
    }
}

foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set status [$bpin getPlacementStatus]
    }
    puts $listing [list pin [$bterm getName] $status [lsort $shapes]]
}
close $listing

# --------------------------------------------------------------------------
# Floorplan DEF
# --------------------------------------------------------------------------

# The standard cells go, and each signal net keeps only its port, so that the read connects nothing
# of the base's netlist to the new one. A net with no port goes with its cells.
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match $tap_master [$master getName]]} {
        odb::dbInst_destroy $inst
        incr cells
    }
}
set nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr nets
        continue
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
}

write_def $out_dir/base.def

puts [format "FLOORPLAN base %s: %d macros, %d taps, %d pins, %d rows; %d cells and %d inner nets left out" \
    $base_dir/pdn/$design.odb $macros $taps [llength [$block getBTerms]] [llength [$block getRows]] $cells $nets]
