# ==========================================================================
# ouzel_dsch.limits.toml    Ouzel-DSCH limits from the block specification
# ==========================================================================

kind  = "block"
kit   = "asap7"
cells = 96000                       # ceiling, twice the planned 48,000 cells

[limits]
ir_drop_pct = 3.0                   # static drop on each rail

[routing]
top_layer = "M7"                    # signal layers M1 to M7

# Macro power counted in the static drop
[power]
macro_mw = { fakeram_256x64 = 3.0, fakeregfile_32x46 = 2.0, fakeregfile_64x64 = 2.0, fakeregfile_128x64 = 2.0 }

[timing]
max_delay_ns = 1.111                # bound on every pclk to clk crossing

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111              # core, 900 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0               # APB, 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.030]

# --------------------------------------------------------------------------
# Port budgets, functional mode
# --------------------------------------------------------------------------

[[timing.port]]
name      = "desc_*"                # west edge, descriptors
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "tmsg_*"                # west edge, timing messages
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "apb_*"                 # west edge, APB on pclk
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "rst_n"                 # west edge, core reset
modes     = ["func"]
input_ns  = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "gnt_*"                 # east edge, grants
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "burst_*"               # north and south edges, burst bus
modes     = ["func"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# --------------------------------------------------------------------------
# Port budgets, scan shift mode
# --------------------------------------------------------------------------

[[timing.port]]
name      = "*"                     # tester timing on every port
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# --------------------------------------------------------------------------
# Goals
# --------------------------------------------------------------------------

[[goal]]
figure = "bench_mdesc_per_s"        # FIGURE mdesc_per_s of the workload run
min    = 225.0

[[goal]]
figure = "die_area_um2"             # outline at RTL freeze, 229.554 x 143.64 um: the base
min    = 32970                      # scan netlist fills 50% of the core outside the macros
max    = 32976
