# ==========================================================================
# handoff_corner.tcl    Parasitics and timing view at one corner
# ==========================================================================

source flow/settings.tcl

set corner     $::env(HANDOFF_CORNER)
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
set out_dir    $build_dir/handoff
file mkdir $out_dir

# --------------------------------------------------------------------------
# Libraries of the corner and the final database
# --------------------------------------------------------------------------

# The corners' files differ from the slow ones only in the corner's name. The macros have one view,
# the typical one, which stands in at every corner.
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${corner_tag}_] $lib]
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $build_dir/final/$design.odb

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The kit has one set of extraction rules with a single model, so the three corners' files come from
# the same rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $out_dir/${design}_$corner.spef
read_spef $out_dir/${design}_$corner.spef

# --------------------------------------------------------------------------
# Timing view
# --------------------------------------------------------------------------

# The functional constraints without their driving cells, since the level above drives the pins with
# its own cells
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set view $out_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view

# Corner of the macros' delays, in the library's comment, which the tool leaves empty
set note "standard cells at $corner_tag; the SRAM macros have a typical view only, which is used here with a 10% derate on their delays"
set file  [open $view]
set lines [split [read $file] \n]
close $file
set at [lsearch -regexp $lines {^\s*library\s*\(}]
set comment [lsearch -regexp [lrange $lines $at [expr {$at + 4}]] {^\s*comment\s*:}]
if {$comment >= 0} {
    set lines [lreplace $lines [expr {$at + $comment}] [expr {$at + $comment}]]
}
set lines [linsert $lines [expr {$at + 1}] "  comment : \"$note\" ;"]
set file [open $view w]
puts -nonewline $file [join $lines \n]
close $file

puts [format "HANDOFF %s view %s and parasitics %s" $corner_tag [file tail $view] ${design}_$corner.spef]
