# engine: top level of the sparse allreduce engine

kind = "block"
kit  = "asap7"

# planned size of the top's own logic: twice the estimate of 25,000 cells
cells = 50000

[limits]
ir_drop_pct = 2.0          # top share of the 3% rail budget, with 1% in each partition

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.640       # bound on every crossing between fabric_clk and core_clk

# core clock, functional mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.640
uncertainty_ns = [0.010, 0.020]

# fabric clock, functional mode
[[timing.clock]]
name           = "fabric_clk"
modes          = ["func"]
period_ns      = 2.000
uncertainty_ns = [0.010, 0.020]

# scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.020]

# host gradients, north edge
[[timing.port]]
name      = "host_*"
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

# dense results, north edge
[[timing.port]]
name      = "dense_*"
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

# peer pairs, east edge
[[timing.port]]
name      = "peer*"
modes     = ["func"]
input_ns  = [0.0, 0.256]
output_ns = [0.0, 0.256]

# egress flits, east edge
[[timing.port]]
name      = "egress_*"
modes     = ["func"]
input_ns  = [0.0, 0.256]
output_ns = [0.0, 0.256]

# AHB-Lite register port, southwest corner
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 0.900]
output_ns = [0.0, 0.900]

# drivers and loads of every port, clocks included
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# throughput: 4 x lanes elements per cycle, sustained
[[goal]]
figure = "throughput_ratio"
value  = "bench_elements_per_cycle / (4.0 * bench_lanes)"
min    = 0.999

# lanes per slice within the accepted range
[[goal]]
figure = "bench_lanes"
min    = 4
max    = 8

# ingress to egress latency without contention
[[goal]]
figure = "bench_latency_cycles"
max    = 20

# outline: the 1.2:1 rectangle around the partitions at their starting
# utilization, with channels of at most 12 um and the port strips
[[goal]]
figure = "die_area_um2"
max    = 217000
