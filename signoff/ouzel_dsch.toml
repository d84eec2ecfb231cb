# ==========================================================================
# ouzel_dsch.toml    Sign-off configuration of the base revision
# ==========================================================================

include = "signoff/ouzel_dsch.limits.toml"
design  = "design.json"

# The build folder and the layout stage that sign-off reads; -D layout_stage=route judges a routed
# database before fill
[vars]
build        = "build"
layout_stage = "final"

[files]
synth = "$build/synth/ouzel_dsch.v"
def   = "$build/$layout_stage/ouzel_dsch.def"
gds   = "$build/final/ouzel_dsch.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after placement"

# --------------------------------------------------------------------------
# Clock ports, functional mode
# --------------------------------------------------------------------------

# The limits give every port a BUFx2 driver in shift mode; the clock ports
# take the same driver and load in functional mode.

[[timing.port]]
name    = "clk"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name    = "pclk"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# --------------------------------------------------------------------------
# Scan ports, functional mode
# --------------------------------------------------------------------------

# The limits time the scan ports in shift mode only. In functional mode each
# chain end drives its port with a core register's value and each chain head
# reaches only a flop's scan input; both take the descriptor ports' budget,
# driver and load.

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
