# ----------------------------------------------------------------
# zurna_dbe_eco.toml   Sign-off of the power-up copy ECO
# ----------------------------------------------------------------

include = "signoff/zurna_dbe_eco.limits.toml"
design  = "eco/design.json"
patience = 3

# The ECO's layout folder may be set with -D layout=FOLDER, its start
# with -D start=FOLDER.
[vars]
layout = "build/eco/layout"
start  = "build/layout"

[files]
synth = "build/eco/synth/zurna_dbe.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------

# The start is release 1.4's final database as make rebuilds it. Six start
# cells are removed: the slip toggle's hold inverter _079761_ gives way to the
# NAND eco_slip_hold_guard, which keeps the toggle through a reset, the
# inverters _066143_, _066465_, _066857_ and _067163_ between each smp_valid
# register and its port buffer give way to the NORs eco_valid_guard_0 to 3,
# which also take the core reset, and the inverter _065199_ between the
# transmit valid register and its port buffer gives way to the AOI21
# eco_tx_valid_guard, which also takes the transmit reset.

[frozen]
start  = "$start/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_079761_", "_066143_", "_066465_", "_066857_", "_067163_", "_065199_"]
reason = "release 1.4's routed layout is kept, and the ECO adds one guard cell per guard and channel, a NAND on the slip toggle, an AOI21 on tx_out_valid and buffers beside far drivers, routing only the changed nets; _079761_, the slip toggle's hold inverter, is replaced by the NAND that keeps the toggle through a reset, _066143_, _066465_, _066857_ and _067163_, the inverters from each smp_valid register to its port buffer, by the NORs that mask smp_valid with the core reset, and _065199_, the inverter from the transmit valid register to its port buffer, by the AOI21 that masks tx_out_valid with the transmit reset"

# Targets of the patch, from its trial on release 1.4's database: eight copy
# guards, the two gates of the slip toggle, four smp_valid masks, four LMS
# update guards, the tx_out_valid mask and the buffers beside far drivers
# added, six cells removed, no cell moved, and the changed nets alone routed
# again.

[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------

[[mode]]
name = "rate_a"
sdc  = ["build/eco/src/constraints/rate_a.sdc"]

[[mode]]
name = "rate_b"
sdc  = ["build/eco/src/constraints/rate_b.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["build/eco/src/constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc  = ["build/eco/src/constraints/scan_capture.sdc"]

[[mode]]
name = "rate_a_fast"
sdc  = ["build/eco/src/constraints/rate_a_fast.sdc"]

# The specification's limits name three modes. Scan capture runs the
# clocks of scan shift, with the periods and uncertainties of the
# specification, section 2.1.

[[timing.clock]]
name = "clk_a"
modes = ["scan_capture"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028235]

[[timing.clock]]
name = "clk_b"
modes = ["scan_capture"]
period_ns = 1.333333
uncertainty_ns = [0.008, 0.04]

[[timing.clock]]
name = "clk_scan"
modes = ["scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# The rate A speed grade (specification, section 17): rate A with clk_a at
# 1.125 GHz and its setup uncertainty at 3% of that period; clk_b, clk_tx,
# clk_cfg and every port budget in picoseconds as in rate A. These are the
# grade's targets.

[[timing.clock]]
name = "clk_a"
modes = ["rate_a_fast"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.026667]

[[timing.clock]]
name = "clk_b"
modes = ["rate_a_fast"]
period_ns = 1.333333
uncertainty_ns = [0.008, 0.04]

[[timing.clock]]
name = "clk_tx"
modes = ["rate_a_fast"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = "clk_cfg"
modes = ["rate_a_fast"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.port]]
name = "mod_*"
modes = ["rate_a_fast"]
input_ns = [0.040, 0.376]      # modulator codes, clk_a

[[timing.port]]
name = "smp_*"
modes = ["rate_a_fast"]
output_ns = [-0.030, 0.470]    # samples, clk_a

[[timing.port]]
name = "tx_*"
modes = ["rate_a_fast"]
input_ns = [0.0, 0.450]        # transmit bus, clk_tx
output_ns = [0.0, 0.450]

[[timing.port]]
name = "cfg_*"
modes = ["rate_a_fast"]
input_ns = [0.0, 2.75]         # register port, clk_cfg
output_ns = [0.0, 2.75]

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

# In scan test the tester drives every input 3.0 ns after the clk_scan
# pin's edge and strobes every output 3.0 ns before the next one, each
# within 0.5 ns, and the port registers' mean arrival lies up to 0.5 ns
# after the pin's edge (interface document, section 4.3).
[[timing.port]]
name      = "*"
modes     = ["scan_shift", "scan_capture"]
input_ns  = [2.0, 3.5]
output_ns = [2.5, 4.0]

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
# Entries limited to scan test come first in those modes.

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_tx_n", "rst_cfg_n"]
modes  = ["scan_shift", "scan_capture"]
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

# ----------------------------------------------------------------
# Power feed
# ----------------------------------------------------------------
# Feed points for the ir check, where the chip's M8 straps land on the block's
# M7 supply pins, every 10.8 um along each pin. Generated by
# scripts/power_sources.py from flow/settings.tcl; do not edit by hand.
[power]
sources.VSS = [
    ["M7", 14.672, 3.780], ["M7", 14.672, 14.580], ["M7", 14.672, 25.380], ["M7", 14.672, 36.180],
    ["M7", 14.672, 46.980], ["M7", 14.672, 57.780], ["M7", 14.672, 68.580], ["M7", 14.672, 79.380],
    ["M7", 14.672, 90.180], ["M7", 14.672, 100.980], ["M7", 14.672, 111.780], ["M7", 27.792, 3.780],
    ["M7", 27.792, 14.580], ["M7", 27.792, 25.380], ["M7", 27.792, 36.180], ["M7", 27.792, 46.980],
    ["M7", 27.792, 57.780], ["M7", 27.792, 68.580], ["M7", 27.792, 79.380], ["M7", 27.792, 90.180],
    ["M7", 27.792, 100.980], ["M7", 27.792, 111.780], ["M7", 40.912, 3.780], ["M7", 40.912, 14.580],
    ["M7", 40.912, 25.380], ["M7", 40.912, 36.180], ["M7", 40.912, 46.980], ["M7", 40.912, 57.780],
    ["M7", 40.912, 68.580], ["M7", 40.912, 79.380], ["M7", 40.912, 90.180], ["M7", 40.912, 100.980],
    ["M7", 40.912, 111.780], ["M7", 54.032, 3.780], ["M7", 54.032, 14.580], ["M7", 54.032, 25.380],
    ["M7", 54.032, 36.180], ["M7", 54.032, 46.980], ["M7", 54.032, 57.780], ["M7", 54.032, 68.580],
    ["M7", 54.032, 79.380], ["M7", 54.032, 90.180], ["M7", 54.032, 100.980], ["M7", 54.032, 111.780],
    ["M7", 67.152, 3.780], ["M7", 67.152, 14.580], ["M7", 67.152, 25.380], ["M7", 67.152, 36.180],
    ["M7", 67.152, 46.980], ["M7", 67.152, 57.780], ["M7", 67.152, 68.580], ["M7", 67.152, 79.380],
    ["M7", 67.152, 90.180], ["M7", 67.152, 100.980], ["M7", 67.152, 111.780], ["M7", 80.272, 3.780],
    ["M7", 80.272, 14.580], ["M7", 80.272, 25.380], ["M7", 80.272, 36.180], ["M7", 80.272, 46.980],
    ["M7", 80.272, 57.780], ["M7", 80.272, 68.580], ["M7", 80.272, 79.380], ["M7", 80.272, 90.180],
    ["M7", 80.272, 100.980], ["M7", 80.272, 111.780], ["M7", 93.392, 3.780], ["M7", 93.392, 14.580],
    ["M7", 93.392, 25.380], ["M7", 93.392, 36.180], ["M7", 93.392, 46.980], ["M7", 93.392, 57.780],
    ["M7", 93.392, 68.580], ["M7", 93.392, 79.380], ["M7", 93.392, 90.180], ["M7", 93.392, 100.980],
    ["M7", 93.392, 111.780], ["M7", 106.512, 3.780], ["M7", 106.512, 14.580], ["M7", 106.512, 25.380],
    ["M7", 106.512, 36.180], ["M7", 106.512, 46.980], ["M7", 106.512, 57.780], ["M7", 106.512, 68.580],
    ["M7", 106.512, 79.380], ["M7", 106.512, 90.180], ["M7", 106.512, 100.980], ["M7", 106.512, 111.780],
    ["M7", 119.632, 3.780], ["M7", 119.632, 14.580], ["M7", 119.632, 25.380], ["M7", 119.632, 36.180],
    ["M7", 119.632, 46.980], ["M7", 119.632, 57.780], ["M7", 119.632, 68.580], ["M7", 119.632, 79.380],
    ["M7", 119.632, 90.180], ["M7", 119.632, 100.980], ["M7", 119.632, 111.780], ["M7", 132.752, 3.780],
    ["M7", 132.752, 14.580], ["M7", 132.752, 25.380], ["M7", 132.752, 36.180], ["M7", 132.752, 46.980],
    ["M7", 132.752, 57.780], ["M7", 132.752, 68.580], ["M7", 132.752, 79.380], ["M7", 132.752, 90.180],
    ["M7", 132.752, 100.980], ["M7", 132.752, 111.780], ["M7", 145.872, 3.780], ["M7", 145.872, 14.580],
    ["M7", 145.872, 25.380], ["M7", 145.872, 36.180], ["M7", 145.872, 46.980], ["M7", 145.872, 57.780],
    ["M7", 145.872, 68.580], ["M7", 145.872, 79.380], ["M7", 145.872, 90.180], ["M7", 145.872, 100.980],
    ["M7", 145.872, 111.780], ["M7", 158.992, 3.780], ["M7", 158.992, 14.580], ["M7", 158.992, 25.380],
    ["M7", 158.992, 36.180], ["M7", 158.992, 46.980], ["M7", 158.992, 57.780], ["M7", 158.992, 68.580],
    ["M7", 158.992, 79.380], ["M7", 158.992, 90.180], ["M7", 158.992, 100.980], ["M7", 158.992, 111.780],
    ["M7", 172.112, 3.780], ["M7", 172.112, 14.580], ["M7", 172.112, 25.380], ["M7", 172.112, 36.180],
    ["M7", 172.112, 46.980], ["M7", 172.112, 57.780], ["M7", 172.112, 68.580], ["M7", 172.112, 79.380],
    ["M7", 172.112, 90.180], ["M7", 172.112, 100.980], ["M7", 172.112, 111.780], ["M7", 185.232, 3.780],
    ["M7", 185.232, 14.580], ["M7", 185.232, 25.380], ["M7", 185.232, 36.180], ["M7", 185.232, 46.980],
    ["M7", 185.232, 57.780], ["M7", 185.232, 68.580], ["M7", 185.232, 79.380], ["M7", 185.232, 90.180],
    ["M7", 185.232, 100.980], ["M7", 185.232, 111.780], ["M7", 198.352, 3.780], ["M7", 198.352, 14.580],
    ["M7", 198.352, 25.380], ["M7", 198.352, 36.180], ["M7", 198.352, 46.980], ["M7", 198.352, 57.780],
    ["M7", 198.352, 68.580], ["M7", 198.352, 79.380], ["M7", 198.352, 90.180], ["M7", 198.352, 100.980],
    ["M7", 198.352, 111.780], ["M7", 211.472, 3.780], ["M7", 211.472, 14.580], ["M7", 211.472, 25.380],
    ["M7", 211.472, 36.180], ["M7", 211.472, 46.980], ["M7", 211.472, 57.780], ["M7", 211.472, 68.580],
    ["M7", 211.472, 79.380], ["M7", 211.472, 90.180], ["M7", 211.472, 100.980], ["M7", 211.472, 111.780],
    ["M7", 224.592, 3.780], ["M7", 224.592, 14.580], ["M7", 224.592, 25.380], ["M7", 224.592, 36.180],
    ["M7", 224.592, 46.980], ["M7", 224.592, 57.780], ["M7", 224.592, 68.580], ["M7", 224.592, 79.380],
    ["M7", 224.592, 90.180], ["M7", 224.592, 100.980], ["M7", 224.592, 111.780],
]
sources.VDD = [
    ["M7", 15.312, 3.780], ["M7", 15.312, 14.580], ["M7", 15.312, 25.380], ["M7", 15.312, 36.180],
    ["M7", 15.312, 46.980], ["M7", 15.312, 57.780], ["M7", 15.312, 68.580], ["M7", 15.312, 79.380],
    ["M7", 15.312, 90.180], ["M7", 15.312, 100.980], ["M7", 15.312, 111.780], ["M7", 28.432, 3.780],
    ["M7", 28.432, 14.580], ["M7", 28.432, 25.380], ["M7", 28.432, 36.180], ["M7", 28.432, 46.980],
    ["M7", 28.432, 57.780], ["M7", 28.432, 68.580], ["M7", 28.432, 79.380], ["M7", 28.432, 90.180],
    ["M7", 28.432, 100.980], ["M7", 28.432, 111.780], ["M7", 41.552, 3.780], ["M7", 41.552, 14.580],
    ["M7", 41.552, 25.380], ["M7", 41.552, 36.180], ["M7", 41.552, 46.980], ["M7", 41.552, 57.780],
    ["M7", 41.552, 68.580], ["M7", 41.552, 79.380], ["M7", 41.552, 90.180], ["M7", 41.552, 100.980],
    ["M7", 41.552, 111.780], ["M7", 54.672, 3.780], ["M7", 54.672, 14.580], ["M7", 54.672, 25.380],
    ["M7", 54.672, 36.180], ["M7", 54.672, 46.980], ["M7", 54.672, 57.780], ["M7", 54.672, 68.580],
    ["M7", 54.672, 79.380], ["M7", 54.672, 90.180], ["M7", 54.672, 100.980], ["M7", 54.672, 111.780],
    ["M7", 67.792, 3.780], ["M7", 67.792, 14.580], ["M7", 67.792, 25.380], ["M7", 67.792, 36.180],
    ["M7", 67.792, 46.980], ["M7", 67.792, 57.780], ["M7", 67.792, 68.580], ["M7", 67.792, 79.380],
    ["M7", 67.792, 90.180], ["M7", 67.792, 100.980], ["M7", 67.792, 111.780], ["M7", 80.912, 3.780],
    ["M7", 80.912, 14.580], ["M7", 80.912, 25.380], ["M7", 80.912, 36.180], ["M7", 80.912, 46.980],
    ["M7", 80.912, 57.780], ["M7", 80.912, 68.580], ["M7", 80.912, 79.380], ["M7", 80.912, 90.180],
    ["M7", 80.912, 100.980], ["M7", 80.912, 111.780], ["M7", 94.032, 3.780], ["M7", 94.032, 14.580],
    ["M7", 94.032, 25.380], ["M7", 94.032, 36.180], ["M7", 94.032, 46.980], ["M7", 94.032, 57.780],
    ["M7", 94.032, 68.580], ["M7", 94.032, 79.380], ["M7", 94.032, 90.180], ["M7", 94.032, 100.980],
    ["M7", 94.032, 111.780], ["M7", 107.152, 3.780], ["M7", 107.152, 14.580], ["M7", 107.152, 25.380],
    ["M7", 107.152, 36.180], ["M7", 107.152, 46.980], ["M7", 107.152, 57.780], ["M7", 107.152, 68.580],
    ["M7", 107.152, 79.380], ["M7", 107.152, 90.180], ["M7", 107.152, 100.980], ["M7", 107.152, 111.780],
    ["M7", 120.272, 3.780], ["M7", 120.272, 14.580], ["M7", 120.272, 25.380], ["M7", 120.272, 36.180],
    ["M7", 120.272, 46.980], ["M7", 120.272, 57.780], ["M7", 120.272, 68.580], ["M7", 120.272, 79.380],
    ["M7", 120.272, 90.180], ["M7", 120.272, 100.980], ["M7", 120.272, 111.780], ["M7", 133.392, 3.780],
    ["M7", 133.392, 14.580], ["M7", 133.392, 25.380], ["M7", 133.392, 36.180], ["M7", 133.392, 46.980],
    ["M7", 133.392, 57.780], ["M7", 133.392, 68.580], ["M7", 133.392, 79.380], ["M7", 133.392, 90.180],
    ["M7", 133.392, 100.980], ["M7", 133.392, 111.780], ["M7", 146.512, 3.780], ["M7", 146.512, 14.580],
    ["M7", 146.512, 25.380], ["M7", 146.512, 36.180], ["M7", 146.512, 46.980], ["M7", 146.512, 57.780],
    ["M7", 146.512, 68.580], ["M7", 146.512, 79.380], ["M7", 146.512, 90.180], ["M7", 146.512, 100.980],
    ["M7", 146.512, 111.780], ["M7", 159.632, 3.780], ["M7", 159.632, 14.580], ["M7", 159.632, 25.380],
    ["M7", 159.632, 36.180], ["M7", 159.632, 46.980], ["M7", 159.632, 57.780], ["M7", 159.632, 68.580],
    ["M7", 159.632, 79.380], ["M7", 159.632, 90.180], ["M7", 159.632, 100.980], ["M7", 159.632, 111.780],
    ["M7", 172.752, 3.780], ["M7", 172.752, 14.580], ["M7", 172.752, 25.380], ["M7", 172.752, 36.180],
    ["M7", 172.752, 46.980], ["M7", 172.752, 57.780], ["M7", 172.752, 68.580], ["M7", 172.752, 79.380],
    ["M7", 172.752, 90.180], ["M7", 172.752, 100.980], ["M7", 172.752, 111.780], ["M7", 185.872, 3.780],
    ["M7", 185.872, 14.580], ["M7", 185.872, 25.380], ["M7", 185.872, 36.180], ["M7", 185.872, 46.980],
    ["M7", 185.872, 57.780], ["M7", 185.872, 68.580], ["M7", 185.872, 79.380], ["M7", 185.872, 90.180],
    ["M7", 185.872, 100.980], ["M7", 185.872, 111.780], ["M7", 198.992, 3.780], ["M7", 198.992, 14.580],
    ["M7", 198.992, 25.380], ["M7", 198.992, 36.180], ["M7", 198.992, 46.980], ["M7", 198.992, 57.780],
    ["M7", 198.992, 68.580], ["M7", 198.992, 79.380], ["M7", 198.992, 90.180], ["M7", 198.992, 100.980],
    ["M7", 198.992, 111.780], ["M7", 212.112, 3.780], ["M7", 212.112, 14.580], ["M7", 212.112, 25.380],
    ["M7", 212.112, 36.180], ["M7", 212.112, 46.980], ["M7", 212.112, 57.780], ["M7", 212.112, 68.580],
    ["M7", 212.112, 79.380], ["M7", 212.112, 90.180], ["M7", 212.112, 100.980], ["M7", 212.112, 111.780],
    ["M7", 225.232, 3.780], ["M7", 225.232, 14.580], ["M7", 225.232, 25.380], ["M7", 225.232, 36.180],
    ["M7", 225.232, 46.980], ["M7", 225.232, 57.780], ["M7", 225.232, 68.580], ["M7", 225.232, 79.380],
    ["M7", 225.232, 90.180], ["M7", 225.232, 100.980], ["M7", 225.232, 111.780],
]

# ----------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------
# make views writes them from the routed layout; sign-off compares
# the committed copies with the ones just built.

[[rebuilt]]
committed = "views/zurna_dbe.lef"
built     = "build/eco/views/zurna_dbe.lef"

[[rebuilt]]
committed = "views/zurna_dbe_*.lib"
built     = "build/eco/views/zurna_dbe_*.lib"
