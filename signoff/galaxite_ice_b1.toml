# Galaxite-ICE B1 sign-off: the drop interrupt as a metal-only ECO of B0
include = "signoff/galaxite_ice_b0.limits.toml"
design = "designs/galaxite_ice_b1.json"

[files]
synth = "build/galaxite_ice_b1/synth.v"
def = "build/galaxite_ice_b1/final.def"
gds = "build/galaxite_ice_b1/final.gds"

# A metal-only ECO of B0: every cell stays where B0's routed DEF has it
[frozen]
start = "build/galaxite_ice_b0/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "B1 is a metal-only change of B0: B0's cells stay in the same places, fill too, with its pins, pin order and outline, and the layers that only the power grid uses (M8, V8, M9) keep every shape. The grid's shapes on the lower layers, shared with signal routing, are held by eco/b0/check_frozen.py, which b1-signoff runs first"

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

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave takes an access in its setup or its access phase alike and ends it with apb_pready, so an access whose setup fell in the APB side's reset is still answered; the phase flag carries nothing that it needs"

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

# Power: the bump sites of A0's configuration, the 43.2 um array, since B0 keeps A0's grid and M9 straps
# The drop takes at least 3 mW for each fakeram_256x128 and 2 mW for each fakeregfile_128x64. With their clocks
# gated the macros' views give less, down to 0.39 and 1.02 mW for the quietest copies on the workload (power-02),
# so each copy gets that shortfall on top, and every copy counts at least its floor.
[power]
macro_mw.fakeram_256x128 = 2.62
macro_mw.fakeregfile_128x64 = 0.99
sources.VDD = [
    ["M9", 39.560, 20.46], ["M9", 39.560, 26.46], ["M9", 39.560, 32.46], ["M9", 28.760, 20.46],
    ["M9", 28.760, 26.46], ["M9", 28.760, 32.46], ["M9", 39.560, 106.86], ["M9", 39.560, 112.86],
    ["M9", 39.560, 118.86], ["M9", 28.760, 106.86], ["M9", 28.760, 112.86], ["M9", 28.760, 118.86],
    ["M9", 82.760, 63.66], ["M9", 82.760, 69.66], ["M9", 82.760, 75.66], ["M9", 71.960, 63.66],
    ["M9", 71.960, 69.66], ["M9", 71.960, 75.66], ["M9", 82.760, 150.06], ["M9", 82.760, 156.06],
    ["M9", 82.760, 162.06], ["M9", 71.960, 150.06], ["M9", 71.960, 156.06], ["M9", 71.960, 162.06],
    ["M9", 125.960, 20.46], ["M9", 125.960, 26.46], ["M9", 125.960, 32.46], ["M9", 115.160, 20.46],
    ["M9", 115.160, 26.46], ["M9", 115.160, 32.46], ["M9", 125.960, 106.86], ["M9", 125.960, 112.86],
    ["M9", 125.960, 118.86], ["M9", 115.160, 106.86], ["M9", 115.160, 112.86], ["M9", 115.160, 118.86],
    ["M9", 169.160, 63.66], ["M9", 169.160, 69.66], ["M9", 169.160, 75.66], ["M9", 158.360, 63.66],
    ["M9", 158.360, 69.66], ["M9", 158.360, 75.66], ["M9", 169.160, 150.06], ["M9", 169.160, 156.06],
    ["M9", 169.160, 162.06], ["M9", 158.360, 150.06], ["M9", 158.360, 156.06], ["M9", 158.360, 162.06],
    ["M9", 212.360, 106.86], ["M9", 212.360, 112.86], ["M9", 212.360, 118.86], ["M9", 201.560, 106.86],
    ["M9", 201.560, 112.86], ["M9", 201.560, 118.86], ["M9", 255.560, 150.06], ["M9", 255.560, 156.06],
    ["M9", 255.560, 162.06], ["M9", 244.760, 150.06], ["M9", 244.760, 156.06], ["M9", 244.760, 162.06],
]
sources.VSS = [
    ["M9", 36.560, 63.66], ["M9", 36.560, 69.66], ["M9", 36.560, 75.66], ["M9", 25.760, 63.66],
    ["M9", 25.760, 69.66], ["M9", 25.760, 75.66], ["M9", 36.560, 150.06], ["M9", 36.560, 156.06],
    ["M9", 36.560, 162.06], ["M9", 25.760, 150.06], ["M9", 25.760, 156.06], ["M9", 25.760, 162.06],
    ["M9", 79.760, 20.46], ["M9", 79.760, 26.46], ["M9", 79.760, 32.46], ["M9", 68.960, 20.46],
    ["M9", 68.960, 26.46], ["M9", 68.960, 32.46], ["M9", 79.760, 106.86], ["M9", 79.760, 112.86],
    ["M9", 79.760, 118.86], ["M9", 68.960, 106.86], ["M9", 68.960, 112.86], ["M9", 68.960, 118.86],
    ["M9", 122.960, 63.66], ["M9", 122.960, 69.66], ["M9", 122.960, 75.66], ["M9", 112.160, 63.66],
    ["M9", 112.160, 69.66], ["M9", 112.160, 75.66], ["M9", 122.960, 150.06], ["M9", 122.960, 156.06],
    ["M9", 122.960, 162.06], ["M9", 112.160, 150.06], ["M9", 112.160, 156.06], ["M9", 112.160, 162.06],
    ["M9", 166.160, 20.46], ["M9", 166.160, 26.46], ["M9", 166.160, 32.46], ["M9", 155.360, 20.46],
    ["M9", 155.360, 26.46], ["M9", 155.360, 32.46], ["M9", 166.160, 106.86], ["M9", 166.160, 112.86],
    ["M9", 166.160, 118.86], ["M9", 155.360, 106.86], ["M9", 155.360, 112.86], ["M9", 155.360, 118.86],
    ["M9", 209.360, 150.06], ["M9", 209.360, 156.06], ["M9", 209.360, 162.06], ["M9", 198.560, 150.06],
    ["M9", 198.560, 156.06], ["M9", 198.560, 162.06], ["M9", 252.560, 106.86], ["M9", 252.560, 112.86],
    ["M9", 252.560, 118.86], ["M9", 241.760, 106.86], ["M9", 241.760, 112.86], ["M9", 241.760, 118.86],
]
