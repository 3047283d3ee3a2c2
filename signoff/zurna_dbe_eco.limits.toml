# Zurna-DBE: the specification's limits for the block after its functional ECO, the same as the block's

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3.0              # per rail

[routing]
top_layer = "M7"               # signals on M1 to M7

[power]
corner = "SS"                  # the targets' corner
macro_mw = { fakeregfile_64x64 = 2.5, fakeram_256x64 = 1.0 }

# Clocks, by mode. Hold uncertainty 8 ps, setup 3% of each period.

[[timing.clock]]
name = "clk_a"
modes = ["rate_a", "rate_b", "scan_shift"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028235]

[[timing.clock]]
name = "clk_b"
modes = ["rate_a", "rate_b", "scan_shift"]
period_ns = 1.333333
uncertainty_ns = [0.008, 0.04]

[[timing.clock]]
name = "clk_tx"
modes = ["rate_a", "rate_b", "scan_shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = "clk_cfg"
modes = ["rate_a", "rate_b", "scan_shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = "clk_scan"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets, by mode: [most -min, least -max]

[[timing.port]]
name = "mod_*"
modes = ["rate_a"]
input_ns = [0.040, 0.376]      # modulator codes, clk_a

[[timing.port]]
name = "mod_*"
modes = ["rate_b"]
input_ns = [0.040, 0.533]      # modulator codes, clk_b

[[timing.port]]
name = "smp_*"
modes = ["rate_a"]
output_ns = [-0.030, 0.470]    # samples, clk_a

[[timing.port]]
name = "smp_*"
modes = ["rate_b"]
output_ns = [-0.030, 0.667]    # samples, clk_b

[[timing.port]]
name = "tx_*"
modes = ["rate_a", "rate_b"]
input_ns = [0.0, 0.450]        # transmit bus, clk_tx
output_ns = [0.0, 0.450]

[[timing.port]]
name = "cfg_*"
modes = ["rate_a", "rate_b"]
input_ns = [0.0, 2.75]         # register port, clk_cfg
output_ns = [0.0, 2.75]

# Throughput and latency, from the testbench's FIGURE lines

[[goal]]
figure = "bench_cycles_per_sample"
max = 2.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 24

# Outline at RTL freeze: 231.12 x 115.56 um, a 2:1 die at 52% starting utilization

[[goal]]
figure = "die_area_um2"
max = 26710
