# ==========================================================================
# cell_share.tcl    SLVT share and utilization of the final layout
# ==========================================================================

source flow/settings.tcl
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/final/$design.def"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set dbu   [[ord::get_db] getDbuPerMicron]

proc area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# --------------------------------------------------------------------------
# Cells by kind and flavour
# --------------------------------------------------------------------------

# Fillers and taps hold no logic and are counted apart, as in the floorplan check
set macro_area 0.0
set cell_area  0.0
set tap_area   0.0
set fillers    0
set taps       0
set flavours   [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        incr fillers
    } elseif {[string match $tap_master $name]} {
        incr taps
        set tap_area [expr {$tap_area + [area $master]}]
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        dict incr flavours $flavour
        set cell_area [expr {$cell_area + [area $master]}]
    } else {
        error "$name of [$inst getName] has no flavour"
    }
}

set cells       [tcl::mathop::+ {*}[dict values $flavours]]
set slvt_share  [expr {double([dict get $flavours SL]) / $cells}]
set core        [$block getCoreArea]
set free_area   [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area}]
set utilization [expr {100 * $cell_area / $free_area}]

# --------------------------------------------------------------------------
# Report and verdict
# --------------------------------------------------------------------------

puts [format "%-12s %8s %8s" flavour cells share]
foreach flavour {R L SL} {
    set count [dict get $flavours $flavour]
    puts [format "%-12s %8d %7.1f%%" ${flavour}VT $count [expr {100.0 * $count / $cells}]]
}
puts [format "%-12s %8d" taps $taps]
puts [format "%-12s %8d" fillers $fillers]
puts [format "CELLS utilization %.1f%%: %.0f um2 of cells in %.0f um2 outside the macros, taps %.0f um2 apart" \
    $utilization $cell_area $free_area $tap_area]

set faults {}
if {$slvt_share > $slvt_share_max} {
    lappend faults [format "SLVT share %.1f%% is over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}]]
}
if {$utilization > $utilization_limit} {
    lappend faults [format "utilization %.1f%% is over %.1f%%" $utilization $utilization_limit]
}
foreach fault $faults {
    puts "CELLS FAULT $fault"
}
puts [format "CELLS %s: SLVT %.1f%% of %d cells (at most %.0f%%), utilization %.1f%% (at most %.1f%%)" \
    [expr {[llength $faults] ? "FAIL" : "PASS"}] [expr {100 * $slvt_share}] $cells [expr {100 * $slvt_share_max}] \
    $utilization $utilization_limit]
if {[llength $faults]} {
    exit 1
}
