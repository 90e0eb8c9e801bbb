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
