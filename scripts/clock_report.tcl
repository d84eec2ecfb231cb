# ==========================================================================
# clock_report.tcl    Clock insertion and skew of the final layout
# ==========================================================================

source flow/settings.tcl
set_thread_count $thread_count

set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set corner_tag [dict get {ss SS tt TT ff FF} $corner]

set out_dir $build_dir/clocks
file mkdir $out_dir

# --------------------------------------------------------------------------
# One corner, the final database and its parasitics
# --------------------------------------------------------------------------

# The corners' files differ from the slow ones only in the corner's name; the macros have one view
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${corner_tag}_] $lib]
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $build_dir/final/$design.odb
read_spef $build_dir/final/$design.spef

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Macros by name; their Liberty does not mark them as macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    }
}

# --------------------------------------------------------------------------
# Registers
# --------------------------------------------------------------------------

proc mean {values} {
    expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}
}

# Late arrival of the rising edge, which is the insertion delay from the clock port. A pin that no
# clock reaches reads empty or as an infinite time.
proc insertion {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        return ""
    }
    return $arrival
}

set report [open $out_dir/${mode}_$corner.txt w]
puts $report "Clocks of $design, mode $mode, corner $corner_tag, extracted parasitics"
puts $report ""
puts $report "Insertion is the late arrival of the rising edge at a clock pin, and skew its spread over the"
puts $report "clock's registers. A macro pin's skew is its insertion less the mean of the registers that"
puts $report "drive its inputs and take its outputs, and may be at most $clock_max_skew ps. Slew is the worst at"
puts $report "the registers' clock pins."
puts $report ""
puts $report [format "%-10s %7s %8s %10s %10s %10s %9s %10s" clock sinks untimed min_ps mean_ps max_ps skew_ps slew_ps]

set faults {}
foreach clock [all_clocks] {
    set name     [get_name $clock]
    set arrivals {}
    set slews    {}
    set untimed  0
    set pins [get_pins -of_objects [all_registers -clock $name -cells] -filter "is_register_clock == 1"]
    foreach pin $pins {
        if {[dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
            continue
        }
        set arrival [insertion $pin]
        if {$arrival eq ""} {
            incr untimed
            continue
        }
        lappend arrivals $arrival
        lappend slews [get_property $pin slew_max]
    }
    if {![llength $arrivals]} {
        lappend faults "$name reaches no register"
        continue
    }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $report [format "%-10s %7d %8d %10.1f %10.1f %10.1f %9.1f %10.1f" $name [llength $arrivals] $untimed \
        $low [mean $arrivals] $high [expr {$high - $low}] [tcl::mathfunc::max {*}$slews]]
}

# --------------------------------------------------------------------------
# Macro clock pins
# --------------------------------------------------------------------------

# Each macro is held to the registers that drive its inputs and take its outputs, which are the
# paths that its skew moves
proc partners {inst} {
    set inputs  {}
    set outputs {}
    foreach term [$inst getITerms] {
        set pin_name [[$term getMTerm] getName]
        if {$pin_name in $::macro_clock_pins || [$term getNet] eq "NULL" || [[$term getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [get_pins [$inst getName]/$pin_name]
        if {[$term isOutputSignal]} {
            lappend outputs $pin
        } else {
            lappend inputs $pin
        }
    }
    set found {}
    if {[llength $inputs]} {
        lappend found {*}[get_fanin -to $inputs -flat -startpoints_only -only_cells]
    }
    if {[llength $outputs]} {
        lappend found {*}[get_fanout -from $outputs -flat -endpoints_only -only_cells]
    }
    set registers {}
    foreach cell [lsort -unique $found] {
        if {![dict exists $::macros [get_full_name $cell]]} {
            lappend registers $cell
        }
    }
    return $registers
}

puts $report ""
puts $report [format "%-48s %-5s %-9s %10s %9s %10s %9s" instance pin clock insertion_ps registers register_ps skew_ps]

set macro_pins 0
set worst_skew 0.0
foreach inst [dict values $macros] {
    set partner_arrivals {}
    foreach cell [partners $inst] {
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
            set arrival [insertion $pin]
            if {$arrival ne ""} {
                lappend partner_arrivals $arrival
            }
        }
    }
    foreach term [$inst getITerms] {
        set pin_name [[$term getMTerm] getName]
        if {$pin_name ni $macro_clock_pins} {
            continue
        }
        incr macro_pins
        set label "[$inst getName]/$pin_name"
        if {[$term getNet] eq "NULL"} {
            lappend faults "$label is not connected"
            puts $report [format "%-48s %-5s %-9s %10s" [$inst getName] $pin_name - open]
            continue
        }
        set pin     [get_pins $label]
        set arrival [insertion $pin]
        set clocks  [get_property $pin clocks]
        if {$arrival eq "" || ![llength $clocks]} {
            lappend faults "$label has no clock arrival"
            puts $report [format "%-48s %-5s %-9s %10s" [$inst getName] $pin_name - none]
            continue
        }
        set clock_name [get_name [lindex $clocks 0]]
        if {[llength $partner_arrivals]} {
            set partner_mean [mean $partner_arrivals]
            set skew [expr {$arrival - $partner_mean}]
            set worst_skew [expr {max($worst_skew, abs($skew))}]
            if {abs($skew) > $clock_max_skew} {
                lappend faults [format "%s is %.1f ps from its registers, over %s ps" $label $skew $clock_max_skew]
            }
            puts $report [format "%-48s %-5s %-9s %10.1f %9d %10.1f %9.1f" [$inst getName] $pin_name $clock_name \
                $arrival [llength $partner_arrivals] $partner_mean $skew]
        } else {
            puts $report [format "%-48s %-5s %-9s %10.1f %9d %10s %9s" [$inst getName] $pin_name $clock_name $arrival 0 - -]
        }
    }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

puts $report ""
foreach fault $faults {
    puts $report "FAULT $fault"
}
close $report

set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts [format "CLOCKS %s %s %s: %d macro clock pins, worst skew to their registers %.1f ps, %d faults" \
    $mode $corner_tag $verdict $macro_pins $worst_skew [llength $faults]]
foreach fault $faults {
    puts "CLOCKS $mode $corner_tag FAULT $fault"
}
if {[llength $faults]} {
    exit 1
}
