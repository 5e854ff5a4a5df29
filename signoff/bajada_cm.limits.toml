# ----------------------------------------------------------------------------
# bajada_cm.limits.toml    specification limits of bajada_cm
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling on synthesized logic: twice the planned 48,000 instances
cells = 96000

[limits]
# 3% at 1.25 times full-load power is 2.4% at the workload's power
ir_drop_pct = 2.4

[routing]
# M8 and M9 carry power only
top_layer = "M7"

[power]
macro_mw = { fakeram7_64x256 = 1.5, fakeram_256x64 = 0.8 }

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

# ----------------------------------------------------------------------------
# Port budgets (outside delay)
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "sl_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "fb_*"
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# ----------------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------------

# One request every two cycles in the full-load workload
[[goal]]
figure = "bench_requests_per_kcycle"
min    = 500

# Uncontended request to broadcast, in cycles
[[goal]]
figure = "bench_request_to_broadcast_cycles"
max    = 6

# Snoop to partial response, in cycles
[[goal]]
figure = "bench_snoop_to_response_cycles"
max    = 5

# ----------------------------------------------------------------------------
# Outline, frozen with the RTL
# ----------------------------------------------------------------------------

# Die of 142.56 x 226.80 um: 56% starting utilization at an aspect near 1.6
[[goal]]
figure = "die_area_um2"
max    = 32333
