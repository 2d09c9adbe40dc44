# ---------------------------------------------------------------------------
# marchena_pna.limits.toml   Specification limits of the Marchena-PNA chip
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                        # twice the planned 31,000

[limits]
ir_drop_pct = 3                      # per rail, static

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true                       # filled chip

[timing]
max_delay_ns = 8.695                 # Gray pointers and every other crossing: one core period

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# core clock, 115 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.25]

# scan shift, 25 MHz, every domain clocked from the clk pad
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# forwarded lane clocks, 50 MHz DDR
[[timing.clock]]
name           = "rxclk_a"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.4, 0.4]

[[timing.clock]]
name           = "rxclk_b"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.4, 0.4]

# SPI clock, up to 25 MHz
[[timing.clock]]
name           = "sclk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.8, 0.8]

# ---------------------------------------------------------------------------
# Ports, at the pads
# ---------------------------------------------------------------------------

# lane data: center-aligned, 10 ns bit time, valid 2.25 ns either side of each edge
[[timing.port]]
name       = "rxd_a*"
modes      = ["func"]
input_ns   = [2.25, 7.75]
both_edges = true
against    = "pin"
driver     = "sg13g2_buf_4"

[[timing.port]]
name       = "rxd_b*"
modes      = ["func"]
input_ns   = [2.25, 7.75]
both_edges = true
against    = "pin"
driver     = "sg13g2_buf_4"

# SPI inputs: valid 10 ns before sclk rises, held 3 ns
[[timing.port]]
name     = "mosi"
modes    = ["func"]
input_ns = [3.0, 30.0]
against  = "pin"
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "cs_n"
modes    = ["func"]
input_ns = [3.0, 30.0]
against  = "pin"
driver   = "sg13g2_buf_4"

# MISO: launched on the sclk fall, valid 11 ns later, sampled on the next rise
[[timing.port]]
name      = "miso"
modes     = ["func"]
output_ns = [0.0, 9.0]
against   = "pin"
load_ff   = 10000

# remaining functional ports, against clk
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
against   = "pin"
driver    = "sg13g2_buf_4"
load_ff   = 10000

# scan shift: tester drives half a period after the edge, strobes 10 ns before the next
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [20.0, 20.0]
output_ns = [0.0, 10.0]
against   = "pin"
driver    = "sg13g2_buf_4"
load_ff   = 10000

# ---------------------------------------------------------------------------
# Throughput, from the sustained workload
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_symbol_cycles"       # FIGURE symbol_cycles: most core cycles the symbol path spends on one symbol
max    = 8

[[goal]]
figure = "bench_frame_pair_cycles"   # FIGURE frame_pair_cycles: most core cycles to transform and accumulate one frame pair
max    = 8000

[[goal]]
figure = "bench_dropped_samples"     # FIGURE dropped_samples: lane words or phase samples lost during the workload
max    = 0

# ---------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ---------------------------------------------------------------------------

# die 3,040 x 2,770 um: the core at 53% utilization, aspect 1.10
[[goal]]
figure = "die_area_um2"
max    = 8420800
