# ==========================================================================
# handoff_mode.tcl    Constraints of one mode as the final stage reads them
# ==========================================================================

source flow/settings.tcl

set mode    $::env(HANDOFF_MODE)
set out_dir $build_dir/handoff
file mkdir $out_dir

# --------------------------------------------------------------------------
# Final database at the slow corner, as in the final stage
# --------------------------------------------------------------------------

foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/final/$design.odb
read_spef $build_dir/final/$design.spef

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The port budgets are set against the mean clock arrival at the port registers, which the procedures
# that the constraints source find in this layout. The written file names the register chosen as each
# budget's reference pin, so it stands alone.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

write_sdc $out_dir/${design}_$mode.sdc

puts [format "HANDOFF constraints of mode %s in %s" $mode ${design}_$mode.sdc]
