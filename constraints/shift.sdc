# ==========================================================================
# shift.sdc    Scan shift mode constraints of ouzel_dsch
# ==========================================================================

# Times in ps, loads in fF

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# The tester drives both clock ports from one source, so the two clocks are timed together
create_clock -name scan_clk  -period 10000 [get_ports clk]
create_clock -name scan_pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have a typical view only, so their own delays get twice the margin
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Every scan flop and clock gate in shift
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------------------
# Port electrical
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [concat [all_inputs] [all_outputs]]

# --------------------------------------------------------------------------
# Tester timing on every port
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival scan_clk]
set apb_outside  [at_mean_arrival scan_pclk]

set clock_ports [get_ports {clk pclk scan_en}]
set core_in     {}
set core_out    {}
foreach port [all_inputs] {
    if {$port ni $clock_ports && ![string match apb_* [get_full_name $port]]} {
        lappend core_in $port
    }
}
foreach port [all_outputs] {
    if {![string match apb_* [get_full_name $port]]} {
        lappend core_out $port
    }
}
set apb_in  [get_ports apb_* -filter "direction == input"]
set apb_out [get_ports apb_* -filter "direction == output"]

set_input_delay  {*}$core_outside -max 3000 $core_in
set_input_delay  {*}$core_outside -min 0    $core_in
set_output_delay {*}$core_outside -max 3000 $core_out
set_output_delay {*}$core_outside -min 0    $core_out
set_input_delay  {*}$apb_outside  -max 3000 $apb_in
set_input_delay  {*}$apb_outside  -min 0    $apb_in
set_output_delay {*}$apb_outside  -max 3000 $apb_out
set_output_delay {*}$apb_outside  -min 0    $apb_out
