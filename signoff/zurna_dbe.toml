# ----------------------------------------------------------------
# zurna_dbe.toml   Sign-off configuration of the block
# ----------------------------------------------------------------

include = "signoff/zurna_dbe.limits.toml"
design  = "design.json"
patience = 3

# The layout folder may be set with -D layout=FOLDER.
[vars]
layout = "build/layout"

[files]
synth = "build/synth/zurna_dbe.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------

[[mode]]
name = "rate_a"
sdc  = ["constraints/rate_a.sdc"]

[[mode]]
name = "rate_b"
sdc  = ["constraints/rate_b.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# ----------------------------------------------------------------
# Port drivers, loads and scan budgets
# ----------------------------------------------------------------

[[timing.port]]
name   = "clk_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# In scan shift the tester drives every input 3.0 ns after the clk_scan
# edge and samples every output 3.0 ns before the next one.
[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ----------------------------------------------------------------
# Structure
# ----------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
           "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]",
           "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]",
           "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]",
           "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register field lies above bit 11, and written bits outside a field are ignored"

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement; the functional comparison holds scan shift and scan test off"

# ----------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------
# Entries limited to scan shift come first in that mode.

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_tx_n", "rst_cfg_n"]
modes  = ["scan_shift"]
reason = "test_mode holds every reset synchronizer output inactive in scan shift, so a reset pin reaches its synchronizer and the clock mux's reset synchronizers alone"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_cfg_n"]
to     = ["u_clock_mux.u_reset_sync_a.sync_stage1", "u_clock_mux.u_reset_sync_b.sync_stage1"]
reason = "rst_cfg_n clears the clock mux through a 2-flop falling-edge synchronizer in each branch, since the mux flops have no asynchronous reset"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_tx_n", "rst_cfg_n"]
reason = "each reset pin is asserted asynchronously and released through the 2-flop reset synchronizer of its domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_register_file.rate_select"]
reason = "rate request (CONTROL.rate) into a 2-flop synchronizer in each clock mux branch"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_mux.token_a", "u_clock_mux.token_b"]
reason = "mux token, a toggle, into the other branch's 2-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_mux.enable_a", "u_clock_mux.enable_b", "u_reset_core.sync_stage2"]
reason = "STATUS bits (rate in use, switch pending, core in reset) into 2-flop synchronizers on the register port clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_mux.drain_a", "u_clock_mux.drain_b"]
reason = "clock mux drain flags, each into its own 2-flop synchronizer on the core clock, mask smp_valid before the core clock stops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_register_file.channel_enable"]
reason = "channel enable bits into a 2-flop synchronizer on the core clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_register_file.slip_toggle"]
reason = "slip command, a toggle, into a 2-flop synchronizer on the core clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.g_channel[*].u_sender.config_request", "u_ctrl*.config_acknowledge"]
reason = "request and acknowledge of each channel's 4-phase configuration handshake, each through a 2-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.g_channel[*].u_sender.snapshot", "u_regs.g_channel[*].u_sender.snapshot_load", "u_regs.g_channel[*].u_sender.generation"]
reason = "configuration snapshot, held while its request is high and taken by the core only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl*.readback_request", "u_regs.g_channel[*].u_receiver.readback_acknowledge"]
reason = "request and acknowledge of each channel's 4-phase tap read-back handshake, each through a 2-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl*.readback_taps", "u_ctrl*.readback_current", "u_ctrl*.readback_generation"]
reason = "adapted-tap copy, held while its request is high and taken by the register port only after the synchronized request"
