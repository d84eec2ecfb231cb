# ==========================================================================
# handoff.tcl    Abstract and netlists of the final layout
# ==========================================================================

source flow/settings.tcl

set out_dir $build_dir/handoff
file mkdir $out_dir

read_db $build_dir/final/$design.odb
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

# Every layer that the block uses is blocked over the whole die, so the level above reaches the block
# only at its pins and crosses it on no layer
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------

# Physical cells by their LEF class: fill and decap are spacers, and taps are well taps. Tie cells
# drive logic, so both netlists keep them.
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical_types} {
        dict incr physical_masters [$master getName]
    }
}

write_verilog -include_pwr_gnd $out_dir/${design}_physical.v
write_verilog -remove_cells [dict keys $physical_masters] $out_dir/$design.v

dict for {master count} $physical_masters {
    puts [format "HANDOFF physical cells %-24s %7d, only in %s" $master $count ${design}_physical.v]
}
puts [format "HANDOFF abstract %s, netlists %s and %s" $design.lef $design.v ${design}_physical.v]
