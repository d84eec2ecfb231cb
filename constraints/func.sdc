# ==========================================================================
# func.sdc    Functional mode constraints of ouzel_dsch
# ==========================================================================

# Times in ps, loads in fF

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk  -period 1111  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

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

# Scan shift is off; scan_in and scan_out carry no data in this mode
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Port electrical
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [concat [all_inputs] [all_outputs]]

# --------------------------------------------------------------------------
# Core clock interfaces
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# Reset
set_input_delay {*}$core_outside -max 500 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0   [get_ports rst_n]

# Descriptors, west edge
set desc_in  [get_ports desc_* -filter "direction == input"]
set desc_out [get_ports desc_* -filter "direction == output"]
set_input_delay  {*}$core_outside -max 500 $desc_in
set_input_delay  {*}$core_outside -min 0   $desc_in
set_output_delay {*}$core_outside -max 500 $desc_out
set_output_delay {*}$core_outside -min 0   $desc_out

# Timing messages, west edge
set tmsg_in  [get_ports tmsg_* -filter "direction == input"]
set tmsg_out [get_ports tmsg_* -filter "direction == output"]
set_input_delay  {*}$core_outside -max 450 $tmsg_in
set_input_delay  {*}$core_outside -min 0   $tmsg_in
set_output_delay {*}$core_outside -max 450 $tmsg_out
set_output_delay {*}$core_outside -min 0   $tmsg_out

# Grants, east edge
set gnt_in  [get_ports gnt_* -filter "direction == input"]
set gnt_out [get_ports gnt_* -filter "direction == output"]
set_input_delay  {*}$core_outside -max 445 $gnt_in
set_input_delay  {*}$core_outside -min 0   $gnt_in
set_output_delay {*}$core_outside -max 445 $gnt_out
set_output_delay {*}$core_outside -min 0   $gnt_out

# Burst bus, north and south edges
set_input_delay  {*}$core_outside -max 610 [get_ports burst_in*]
set_input_delay  {*}$core_outside -min 0   [get_ports burst_in*]
set_output_delay {*}$core_outside -max 610 [get_ports burst_out*]
set_output_delay {*}$core_outside -min 0   [get_ports burst_out*]

# Scan ports, west and east edges; in this mode each chain end drives its port with a core register's value,
# and each chain head reaches only a flop's scan input, so both take the descriptor ports' budget
set_input_delay  {*}$core_outside -max 500 [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0   [get_ports scan_in*]
set_output_delay {*}$core_outside -max 500 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0   [get_ports scan_out*]

# --------------------------------------------------------------------------
# APB clock interface
# --------------------------------------------------------------------------

set apb_outside [at_mean_arrival pclk]
set apb_in  [get_ports apb_* -filter "direction == input"]
set apb_out [get_ports apb_* -filter "direction == output"]
set_input_delay  {*}$apb_outside -max 4000 $apb_in
set_input_delay  {*}$apb_outside -min 0    $apb_in
set_output_delay {*}$apb_outside -max 4000 $apb_out
set_output_delay {*}$apb_outside -min 0    $apb_out

# --------------------------------------------------------------------------
# Crossings between pclk and clk
# --------------------------------------------------------------------------

# The bridge's request is synchronized by two flops in the core, and the word behind it is held until the
# acknowledge returns, so the path only needs to settle within one core period
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# No hold relation exists between the two asynchronous clocks on that path
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The acknowledge and read data return through two flops on pclk and are held until the request drops,
# so the same one-period bound applies
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# No hold relation exists between the two asynchronous clocks on the return path
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
