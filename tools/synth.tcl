# ==========================================================================
# synth.tcl    Synthesis of ouzel_dsch with gatesyn
# ==========================================================================

source flow/settings.tcl

set out_dir   $build_dir/synth
set rtl_files $argv
file mkdir $out_dir

# Libraries, macros last
set_thread_count $thread_count
read_liberty {*}$slow_libs
read_liberty {*}$macro_libs
set_dont_use $dont_use_cells
read_lef -tech $tech_lef
read_lef -library {*}$cell_lefs {*}$macro_lefs

# Design
read_rtl -top $design {*}$rtl_files

# Registers pair by name with the RTL for equivalence and the rtl check
set_register_policy keep
set_keep_registers

# Named resets; left to find them, synthesis took rst_n to be on at power-up and the replace-mode proof failed
set_reset_inputs $reset_inputs

# Constraints, func mode
read_sdc -read_dir /opt/signoff constraints/func.sdc

# The RTL's clock gates stay even where their enable looks constant
set_dont_touch [get_cells -hierarchical *u_icg]

# Provable rewrites only, so that eqcheck closes on the whole block in minutes
synthesize -provable -stages $out_dir/stages
write_netlist $out_dir/$design.v

# Cell count and the specification's SLVT share
set logic_cells [get_cells * -filter "is_macro != 1"]
set slvt_cells  [get_cells * -filter "is_macro != 1 && ref_name =~ *_SL"]
set slvt_share  [expr {double([llength $slvt_cells]) / [llength $logic_cells]}]
puts [format "SYNTH cells %d slvt %.1f%%" [llength $logic_cells] [expr {100 * $slvt_share}]]
if {$slvt_share > $slvt_share_max} {
    puts "SYNTH FAIL: SLVT share over [expr {100 * $slvt_share_max}]%"
    exit 1
}

# Reports
report_results              > $out_dir/results.txt
report_cell_usage -flat     > $out_dir/cells.txt
report_design_area          > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
