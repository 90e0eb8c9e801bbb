# Galaxite-ICE A0 sign-off
include = "signoff/galaxite_ice.limits.toml"
design = "design.json"

[files]
synth = "build/galaxite_ice/synth.v"
def = "build/galaxite_ice/final.def"
gds = "build/galaxite_ice/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros, with the project's own simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Scan is stitched into the layout after the floorplan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan, so only the layout has them"

# Test mode takes the domain resets from the pins, under scan control
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "in test mode each reset input drives its domain directly, so scan controls it"

# Reset inputs, each into its own synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "outside pins; rst_n goes to the core reset synchronizer and to its copy in pclk, presetn to the APB reset synchronizer"

# Request and acknowledge of the register crossing, and the interrupt level
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req", "u_regs.ack", "u_regs.irq_line"]
reason = "four-phase request and acknowledge between pclk and clk, and the interrupt level into pclk"

# Data held in the source register while the request or acknowledge is up
[[crossing]]
scheme = "qualified"
from = ["u_regs.held_*", "u_regs.key_stage*", "u_regs.spi_stage*", "u_regs.salt_stage*", "u_regs.seq_stage*"]
reason = "access and staging held in pclk until the acknowledge; taken in clk under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata*", "u_regs.core_error"]
reason = "read data and error held in clk until the request falls; taken in pclk under the synchronized acknowledge"

# Inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "ingress_keep[1]"]
reason = "APB addresses are byte addresses whose bits 1:0 are ignored, and ingress_keep is 11 on every word but the last, where 10 and 11 are its only values, so its bit 1 is always set"

# Static configuration pin
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is tied for the mode and never changes during operation"

# Every other port: clock, resets, test and scan pins. They carry no budget of
# the specification, but sign-off wants a driver and a load on each.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Power: bumps on a regular array over the M9 straps (written by flow/bumps.py)
# Each fakeram_256x128 clock pin takes 2 x 1.345 pJ a cycle by its Liberty view, 2.96 mW at 1.1 GHz, so 0.04 mW
# brings it to the floor of 3 mW. A fakeregfile_128x64 has two clock pins, 5.9 mW, over its floor of 2 mW.
[power]
macro_mw.fakeram_256x128 = 0.04
sources.VDD = [
    ["M9", 27.76, 21.27], ["M9", 27.76, 27.27], ["M9", 27.76, 33.27], ["M9", 27.76, 107.67],
    ["M9", 27.76, 113.67], ["M9", 27.76, 119.67], ["M9", 70.96, 64.47], ["M9", 70.96, 70.47],
    ["M9", 70.96, 76.47], ["M9", 70.96, 150.87], ["M9", 70.96, 156.87], ["M9", 70.96, 162.87],
    ["M9", 114.16, 21.27], ["M9", 114.16, 27.27], ["M9", 114.16, 33.27], ["M9", 114.16, 107.67],
    ["M9", 114.16, 113.67], ["M9", 114.16, 119.67], ["M9", 157.36, 64.47], ["M9", 157.36, 70.47],
    ["M9", 157.36, 76.47], ["M9", 157.36, 150.87], ["M9", 157.36, 156.87], ["M9", 157.36, 162.87],
    ["M9", 200.56, 107.67], ["M9", 200.56, 113.67], ["M9", 200.56, 119.67], ["M9", 243.76, 150.87],
    ["M9", 243.76, 156.87], ["M9", 243.76, 162.87],
]
sources.VSS = [
    ["M9", 25.76, 64.47], ["M9", 25.76, 70.47], ["M9", 25.76, 76.47], ["M9", 25.76, 150.87],
    ["M9", 25.76, 156.87], ["M9", 25.76, 162.87], ["M9", 68.96, 21.27], ["M9", 68.96, 27.27],
    ["M9", 68.96, 33.27], ["M9", 68.96, 107.67], ["M9", 68.96, 113.67], ["M9", 68.96, 119.67],
    ["M9", 112.16, 64.47], ["M9", 112.16, 70.47], ["M9", 112.16, 76.47], ["M9", 112.16, 150.87],
    ["M9", 112.16, 156.87], ["M9", 112.16, 162.87], ["M9", 155.36, 21.27], ["M9", 155.36, 27.27],
    ["M9", 155.36, 33.27], ["M9", 155.36, 107.67], ["M9", 155.36, 113.67], ["M9", 155.36, 119.67],
    ["M9", 198.56, 150.87], ["M9", 198.56, 156.87], ["M9", 198.56, 162.87], ["M9", 241.76, 107.67],
    ["M9", 241.76, 113.67], ["M9", 241.76, 119.67],
]
