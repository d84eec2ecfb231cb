# ==========================================================================
# ouzel_dsch.toml    Sign-off configuration of the base revision
# ==========================================================================

include = "signoff/ouzel_dsch.limits.toml"
design  = "design.json"

# The functional timing audit of this flat design takes about 60 minutes on this machine, as long as
# the command's own time-out; twice every tool's time-out lets each check run to its end
patience = 2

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

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_0"]
reason = "lock-up latch where chain 0 passes from the pclk flops to the clk flops, open while pclk is low"

[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]", "desc_data[39]", "tmsg_data[24]", "tmsg_data[25]", "tmsg_data[26]",
          "tmsg_data[27]", "tmsg_data[28]", "tmsg_data[29]", "tmsg_data[30]", "tmsg_data[31]", "tmsg_data[32]",
          "tmsg_data[33]", "tmsg_data[34]"]
reason = "ignored by the interface: byte lanes of the word-wide APB address, the descriptor's reserved bit 39 and the timing message's reserved bits 34:24"

# --------------------------------------------------------------------------
# Crossings between pclk and clk
# --------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.bridge_req", "u_bridge.acknowledge", "u_bridge.core_live"]
reason = "the bridge's request, its acknowledge and the core's live flag, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.bridge_write", "u_apb.bridge_wdata", "u_apb.bridge_addr"]
to     = ["u_bridge.reg_write", "u_bridge.reg_wdata", "u_bridge.reg_addr"]
reason = "the access word is held from the request until the acknowledge returns, and the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.bridge_err", "u_bridge.bridge_rdata"]
to     = ["u_apb.apb_slverr", "u_apb.apb_rdata"]
reason = "the answer is held from the acknowledge until the request drops, and the APB side takes it on the synchronized acknowledge"
