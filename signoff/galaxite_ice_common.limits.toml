# Galaxite-ICE sign-off limits shared by every revision, from the specification
kind = "block"
kit = "asap7"

[limits]
ir_drop_pct = 3                # per rail

[routing]
top_layer = "M7"               # M8 and M9 carry power only

# Core clock: setup at SS, hold at SS and FF
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# APB clock, asynchronous to the core
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Ingress, west edge: the queue is across the die
[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Egress, both notch edges: the MAC is adjacent
[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# APB, north edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Sustained ingress payload rate on the workload run, against 32GFC
[[goal]]
figure = "bench_ingress_mbyte_per_s"
min = 3200

# Outline frozen at RTL freeze: the L in a 274.0 x 182.52 um box, 50% utilization
[[goal]]
figure = "die_area_um2"
max = 50010
