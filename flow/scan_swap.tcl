# ==========================================================================
# scan_swap.tcl    Plain flops of ouzel_dsch swapped for scan flops
# ==========================================================================

set load_from pdn
set load_corners slow
source flow/load.tcl

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [$block findNet scan_en]

# The scan twin has two more pins, so each flop is made anew under its own name
proc remake {inst master} {
    set block [ord::get_db_block]
    set name  [$inst getName]
    set nets  {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$term getMTerm] getName] [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

# Until the chains are stitched, each flop shifts its own output, so no wire or cell is added for scan
set plain {}
set left  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> kind flavour]} {
        continue
    }
    if {[dict exists $scan_swap $kind]} {
        lappend plain [list $inst [dict get $scan_swap $kind]$flavour]
    } elseif {[string match DFF* $kind]} {
        lappend left [$inst getName]
    }
}

set swapped 0
foreach entry $plain {
    lassign $entry inst master
    set inst   [remake $inst [$db findMaster $master]]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block [$inst getName]_qn]
        [$inst findITerm QN] connect $output
    }
    [$inst findITerm SE] connect $scan_en
    [$inst findITerm SI] connect $output
    incr swapped
}
global_connect

puts "SCAN swapped $swapped flops"
if {[llength $left]} {
    error "[llength $left] flops have no scan twin, such as [lindex $left 0]"
}

# Outline that gives the specification's 50% for this scan netlist, for the resize at RTL freeze
set dbu        [[ord::get_db] getDbuPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match $tap_master [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {2 * $cell_area + $macro_area}]
set core_height [expr {sqrt($core_area / 1.6)}]
puts [format "SCAN cell area %.0f um2, 50%% outline %.1f x %.1f um" $cell_area \
    [expr {1.6 * $core_height + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]

save_stage scan
