# ==========================================================================
# pdn.tcl    Power grid of ouzel_dsch
# ==========================================================================

set load_from floorplan
set load_corners slow
source flow/load.tcl

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# The M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

# Straps, over the macros too
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# M7 joins the horizontal M6 and M8; the mesh above it feeds the block
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the kit's cut spacing on V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# The core's M5 straps cross every RAM and land on its M4 supply pins
define_pdn_grid -name rams -macro -cells $ram_master -voltage_domains CORE \
    -halo [list $channel_halo $macro_halo $channel_halo $macro_halo]
add_pdn_connect -grid rams -layers {M4 M5}

# A register file draws about 7 mW on a sixth of a RAM's area, and the core's straps gave the one of
# level 6 a static drop of 5.1% (run 15). Its own M5 straps, at a third of the core's pitch, land on
# its M4 supply pins and meet the core's M6 straps above.
define_pdn_grid -name register_files -macro -cells [join [lsearch -all -inline -not $macro_masters $ram_master] |] \
    -voltage_domains CORE -halo [list $channel_halo $macro_halo $channel_halo $macro_halo]
add_pdn_stripe -grid register_files -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $regfile_m5_pitch -offset $regfile_m5_offset
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

# The core's M7 pairs fall every 10.8 um, and on the frozen core the VSS strap of the last pair stops
# west of the level-5 register file at the east edge (3.25% on VSS, run 25). The register files get
# M7 straps of both nets over them, joined to the core's M6 and M8.
add_pdn_stripe -grid register_files -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $regfile_m7_pitch -offset $regfile_m7_offset
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid register_files -layers {M7 M8}

pdngen

# An open supply stops the flow
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
