# ==========================================================================
# handoff_check.tcl    Pins, obstructions and arcs of the hand-off views
# ==========================================================================

source flow/settings.tcl

set out_dir $build_dir/handoff
set corners {ss SS tt TT ff FF}
set faults  {}

proc fault {text} {
    lappend ::faults $text
    puts "HANDOFF FAULT $text"
}

proc rect_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# --------------------------------------------------------------------------
# Final layout and its abstract
# --------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/final/$design.def
read_lef $out_dir/$design.lef

set db       [ord::get_db]
set block    [ord::get_db_block]
set dbu      [$db getDbuPerMicron]
set abstract [$db findMaster $design]

# --------------------------------------------------------------------------
# Pins: every port of the layout, on its layers and with its shapes
# --------------------------------------------------------------------------

set pins 0
foreach bterm [$block getBTerms] {
    set name  [$bterm getName]
    set mterm [$abstract findMTerm $name]
    if {$mterm eq "NULL"} {
        fault "pin $name is missing from the abstract"
        continue
    }
    set placed {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend placed [list [[$box getTechLayer] getName] {*}[rect_of $box]]
        }
    }
    set drawn {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend drawn [list [[$box getTechLayer] getName] {*}[rect_of $box]]
        }
    }
    if {[lsort $placed] ne [lsort $drawn]} {
        fault "pin $name has other shapes in the abstract: [lsort $drawn] against [lsort $placed]"
        continue
    }
    incr pins
}
puts [format "HANDOFF abstract: %d of %d pins with the layout's layers and shapes" $pins [llength [$block getBTerms]]]

# --------------------------------------------------------------------------
# Obstructions: every macro's own obstructions lie under the abstract's
# --------------------------------------------------------------------------

set blocked [dict create]
foreach box [$abstract getObstructions] {
    dict lappend blocked [[$box getTechLayer] getName] [rect_of $box]
}
puts "HANDOFF abstract: obstructions on [join [dict keys $blocked] {, }]"

# True when the rectangles cover the box, tested on the grid of their edges
proc covered {box rects} {
    lassign $box x0 y0 x1 y1
    set near {}
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach rect $rects {
        lassign $rect a b c d
        if {$c <= $x0 || $a >= $x1 || $d <= $y0 || $b >= $y1} {
            continue
        }
        lappend near $rect
        lappend xs [expr {max($a, $x0)}] [expr {min($c, $x1)}]
        lappend ys [expr {max($b, $y0)}] [expr {min($d, $y1)}]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
            set inside 0
            foreach rect $near {
                lassign $rect a b c d
                if {$x > $a && $x < $c && $y > $b && $y < $d} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return 0
            }
        }
    }
    return 1
}

# A master's obstruction in the die's coordinates, for the orientations that the rows use
proc placed_rect {inst rect} {
    lassign $rect a b c d
    set frame  [$inst getBBox]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} {
        error "[$inst getName] stands in $orient"
    }
    if {$orient in {MY R180}} {
        lassign [list [expr {$width - $c}] [expr {$width - $a}]] a c
    }
    if {$orient in {MX R180}} {
        lassign [list [expr {$height - $d}] [expr {$height - $b}]] b d
    }
    set left   [$frame xMin]
    set bottom [$frame yMin]
    list [expr {$left + $a}] [expr {$bottom + $b}] [expr {$left + $c}] [expr {$bottom + $d}]
}

set macros 0
set shapes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    foreach box [[$inst getMaster] getObstructions] {
        set layer [[$box getTechLayer] getName]
        set rect  [placed_rect $inst [rect_of $box]]
        incr shapes
        if {![dict exists $blocked $layer] || ![covered $rect [dict get $blocked $layer]]} {
            fault "obstruction of [$inst getName] on $layer at ([join [lmap v $rect {um $v}] { }]) is open in the abstract"
        }
    }
}
puts [format "HANDOFF abstract: %d obstructions of %d macros checked" $shapes $macros]

# --------------------------------------------------------------------------
# Timing views: every pin has arcs from its clock
# --------------------------------------------------------------------------

# Ports that reach no cell in the layout, and those held by case analysis in the functional mode,
# carry no arc
set unread {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![llength [$net getITerms]]} {
        lappend unread [$bterm getName]
    }
}
puts "HANDOFF layout: [llength $unread] ports reach no cell: [join $unread {, }]"

set held {}
set file [open $out_dir/${design}_func.sdc]
foreach line [split [read $file] \n] {
    if {[regexp {^set_case_analysis \S+ \[get_ports \{?([^\]\}]+)\}?\]} $line -> port]} {
        lappend held $port
    }
}
close $file

set clock_ports {clk pclk}
set check_roles {setup hold recovery removal {Reg Clk to Q}}

foreach {corner tag} $corners {
    read_liberty $out_dir/${design}_$corner.lib
    set cell [get_lib_cells ${design}_$corner/$design]

    set names {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} {
            continue
        }
        if {[$port is_bus]} {
            set bits [$port member_iterator]
            while {[$bits has_next]} {
                lappend names [[$bits next] name]
            }
            $bits finish
        } else {
            lappend names [$port name]
        }
    }
    $ports finish

    set clocked [dict create]
    set combinational {}
    foreach arcs [$cell timing_arc_sets] {
        if {[$arcs from] eq "NULL"} {
            continue
        }
        set from [[$arcs from] name]
        set to   [[$arcs to] name]
        set role [$arcs role]
        if {$from in $clock_ports && ($role in $check_roles || $to in $clock_ports)} {
            dict set clocked $to $from
        } elseif {$role eq "combinational"} {
            lappend combinational "$from to $to"
        }
    }

    set missing {}
    foreach name $names {
        if {![dict exists $clocked $name] && $name ni $held && $name ni $unread} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        fault "$tag view: [llength $missing] pins without an arc from a clock: [lrange $missing 0 9]"
    }
    puts [format "HANDOFF %s view: %d pins, %d with arcs from clk or pclk, %d unread, held by case analysis: %s" \
        $tag [llength $names] [dict size $clocked] [llength $unread] [join $held {, }]]
    foreach arc [lsort -unique $combinational] {
        puts "HANDOFF $tag view: combinational arc from $arc"
    }
}

# --------------------------------------------------------------------------
# Clock-to-output of one output at each corner
# --------------------------------------------------------------------------

# Late rise from clk to gnt_valid at the first point of its table: no clock slew and no load beyond
# the pin's own. The early arcs are the groups with an sdf_cond.
package require textutil::split

proc clock_to_output {view pin clock} {
    set file [open $view]
    set text [read $file]
    close $file

    set start [string first "pin(\"$pin\")" $text]
    set end   [string first "\n    pin(" $text $start+1]
    set body  [string range $text $start $end]

    foreach group [lrange [textutil::split::splitx $body {timing\(\) \{}] 1 end] {
        if {![string match "*related_pin : \"$clock\"*" $group] || ![string match "*rising_edge*" $group]} {
            continue
        }
        if {[string match "*sdf_cond*" $group]} {
            continue
        }
        if {[regexp {cell_rise\((\w+)\)\s*\{\s*values\("([-0-9.]+)} $group -> template value]} {
            set pattern [format {lu_table_template\(%s\) \{[^\}]*index_2\("([0-9.]+)} $template]
            regexp $pattern $text -> load
            return [list $value $load]
        }
    }
    error "no late rising arc from $clock to $pin in $view"
}

set figures {}
foreach {corner tag} $corners {
    set file [open $out_dir/${design}_$corner.lib]
    set head [read $file 2000]
    close $file
    if {![string match "*comment : \"standard cells at $tag; the SRAM macros*" $head]} {
        fault "$tag view does not say which corner its macros come from"
    }
    lassign [clock_to_output $out_dir/${design}_$corner.lib gnt_valid clk] delay load
    dict set figures $tag $delay
    puts [format "HANDOFF %s view: clk to gnt_valid %.2f ps (late rise, clock slew 0, load %.2f fF)" $tag $delay $load]
}
if {[dict get $figures SS] <= [dict get $figures FF]} {
    fault "SS clock-to-output [dict get $figures SS] ps is not above FF [dict get $figures FF] ps"
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if {[llength $faults]} {
    puts "HANDOFF CHECK FAIL: [llength $faults] faults"
    exit 1
}
puts "HANDOFF CHECK PASS: abstract pins and obstructions, arcs of three views, SS clock-to-output above FF"
