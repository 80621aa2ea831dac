# ---------------------------------------------------------------------------
# bas.limits.toml       Malappuram-BAS specification limits
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                  # twice the 50,000-cell estimate

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64  = 3.0
macro_mw.fakeram_256x128 = 5.0

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[timing]
max_delay_ns = 1.111            # crossings and asynchronous inputs

[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func", "capture", "bist"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func", "bist"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

[[timing.port]]
name      = ["obs_tdata", "obs_tvalid", "obs_tlast", "obs_tready"]
modes     = ["func", "capture", "bist"]
input_ns  = [0.05, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = ["inc_tdata", "inc_tvalid", "inc_tlast", "inc_tready"]
modes     = ["func", "capture", "bist"]
input_ns  = [0.05, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10.0

# ---------------------------------------------------------------------------
# Outline, throughput and test time
# ---------------------------------------------------------------------------

# Area-recovered outline: 53% utilisation of a 106,000-cell netlist at 2.5:1
[[goal]]
figure = "die_area_um2"
max    = 60000

[[goal]]
figure = "bench_iteration_cycles"
max    = 60000

[[goal]]
figure = "bench_max_bist_cycles"
max    = 12000
