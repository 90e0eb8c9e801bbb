# Galaxite-ICE B0 sign-off: lazy matching inside A0's frozen floorplan
include = "signoff/galaxite_ice.limits.toml"
design = "designs/galaxite_ice_b0.json"

[files]
synth = "build/galaxite_ice_b0/synth.v"
def = "build/galaxite_ice_b0/final.def"
gds = "build/galaxite_ice_b0/final.gds"

# Outline, pins and pin order as A0 routed them. Macro placement, rows and the power grid are held to A0's
# by eco/b0/check_frozen.py, which b0-signoff runs first.
[frozen]
start = "build/galaxite_ice/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "B0 must fit A0's outline, pins and pin order, so that the port ASIC takes either revision"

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

# Power: the bump sites of A0's configuration, since B0 keeps A0's grid and M9 straps
# The SRAMs' Liberty views already give more than the floors of 3 and 2 mW (route-02: 3.09 mW for each
# fakeram_256x128, 6.06 mW for each fakeregfile_128x64, whose two clock pins take 2.96 mW each), so no
# power.macro_mw is added.
[power]
sources.VDD = [
    ["M9", 17.960, 10.47], ["M9", 17.960, 16.47], ["M9", 17.960, 22.47], ["M9", 17.960, 53.67],
    ["M9", 17.960, 59.67], ["M9", 17.960, 65.67], ["M9", 17.960, 96.87], ["M9", 17.960, 102.87],
    ["M9", 17.960, 108.87], ["M9", 17.960, 140.07], ["M9", 17.960, 146.07], ["M9", 17.960, 152.07],
    ["M9", 39.560, 32.07], ["M9", 39.560, 38.07], ["M9", 39.560, 44.07], ["M9", 39.560, 75.27],
    ["M9", 39.560, 81.27], ["M9", 39.560, 87.27], ["M9", 39.560, 118.47], ["M9", 39.560, 124.47],
    ["M9", 39.560, 130.47], ["M9", 39.560, 161.67], ["M9", 39.560, 167.67], ["M9", 39.560, 173.67],
    ["M9", 61.160, 10.47], ["M9", 61.160, 16.47], ["M9", 61.160, 22.47], ["M9", 61.160, 53.67],
    ["M9", 61.160, 59.67], ["M9", 61.160, 65.67], ["M9", 61.160, 96.87], ["M9", 61.160, 102.87],
    ["M9", 61.160, 108.87], ["M9", 61.160, 140.07], ["M9", 61.160, 146.07], ["M9", 61.160, 152.07],
    ["M9", 82.760, 32.07], ["M9", 82.760, 38.07], ["M9", 82.760, 44.07], ["M9", 82.760, 75.27],
    ["M9", 82.760, 81.27], ["M9", 82.760, 87.27], ["M9", 82.760, 118.47], ["M9", 82.760, 124.47],
    ["M9", 82.760, 130.47], ["M9", 82.760, 161.67], ["M9", 82.760, 167.67], ["M9", 82.760, 173.67],
    ["M9", 104.360, 10.47], ["M9", 104.360, 16.47], ["M9", 104.360, 22.47], ["M9", 104.360, 53.67],
    ["M9", 104.360, 59.67], ["M9", 104.360, 65.67], ["M9", 104.360, 96.87], ["M9", 104.360, 102.87],
    ["M9", 104.360, 108.87], ["M9", 104.360, 140.07], ["M9", 104.360, 146.07], ["M9", 104.360, 152.07],
    ["M9", 125.960, 32.07], ["M9", 125.960, 38.07], ["M9", 125.960, 44.07], ["M9", 125.960, 75.27],
    ["M9", 125.960, 81.27], ["M9", 125.960, 87.27], ["M9", 125.960, 118.47], ["M9", 125.960, 124.47],
    ["M9", 125.960, 130.47], ["M9", 125.960, 161.67], ["M9", 125.960, 167.67], ["M9", 125.960, 173.67],
    ["M9", 147.560, 10.47], ["M9", 147.560, 16.47], ["M9", 147.560, 22.47], ["M9", 147.560, 53.67],
    ["M9", 147.560, 59.67], ["M9", 147.560, 65.67], ["M9", 147.560, 96.87], ["M9", 147.560, 102.87],
    ["M9", 147.560, 108.87], ["M9", 147.560, 140.07], ["M9", 147.560, 146.07], ["M9", 147.560, 152.07],
    ["M9", 169.160, 118.47], ["M9", 169.160, 124.47], ["M9", 169.160, 130.47], ["M9", 169.160, 161.67],
    ["M9", 169.160, 167.67], ["M9", 169.160, 173.67], ["M9", 190.760, 96.87], ["M9", 190.760, 102.87],
    ["M9", 190.760, 108.87], ["M9", 190.760, 140.07], ["M9", 190.760, 146.07], ["M9", 190.760, 152.07],
    ["M9", 212.360, 118.47], ["M9", 212.360, 124.47], ["M9", 212.360, 130.47], ["M9", 212.360, 161.67],
    ["M9", 212.360, 167.67], ["M9", 212.360, 173.67], ["M9", 233.960, 96.87], ["M9", 233.960, 102.87],
    ["M9", 233.960, 108.87], ["M9", 233.960, 140.07], ["M9", 233.960, 146.07], ["M9", 233.960, 152.07],
    ["M9", 255.560, 118.47], ["M9", 255.560, 124.47], ["M9", 255.560, 130.47], ["M9", 255.560, 161.67],
    ["M9", 255.560, 167.67], ["M9", 255.560, 173.67],
]
sources.VSS = [
    ["M9", 14.960, 32.07], ["M9", 14.960, 38.07], ["M9", 14.960, 44.07], ["M9", 14.960, 75.27],
    ["M9", 14.960, 81.27], ["M9", 14.960, 87.27], ["M9", 14.960, 118.47], ["M9", 14.960, 124.47],
    ["M9", 14.960, 130.47], ["M9", 14.960, 161.67], ["M9", 14.960, 167.67], ["M9", 14.960, 173.67],
    ["M9", 36.560, 10.47], ["M9", 36.560, 16.47], ["M9", 36.560, 22.47], ["M9", 36.560, 53.67],
    ["M9", 36.560, 59.67], ["M9", 36.560, 65.67], ["M9", 36.560, 96.87], ["M9", 36.560, 102.87],
    ["M9", 36.560, 108.87], ["M9", 36.560, 140.07], ["M9", 36.560, 146.07], ["M9", 36.560, 152.07],
    ["M9", 58.160, 32.07], ["M9", 58.160, 38.07], ["M9", 58.160, 44.07], ["M9", 58.160, 75.27],
    ["M9", 58.160, 81.27], ["M9", 58.160, 87.27], ["M9", 58.160, 118.47], ["M9", 58.160, 124.47],
    ["M9", 58.160, 130.47], ["M9", 58.160, 161.67], ["M9", 58.160, 167.67], ["M9", 58.160, 173.67],
    ["M9", 79.760, 10.47], ["M9", 79.760, 16.47], ["M9", 79.760, 22.47], ["M9", 79.760, 53.67],
    ["M9", 79.760, 59.67], ["M9", 79.760, 65.67], ["M9", 79.760, 96.87], ["M9", 79.760, 102.87],
    ["M9", 79.760, 108.87], ["M9", 79.760, 140.07], ["M9", 79.760, 146.07], ["M9", 79.760, 152.07],
    ["M9", 101.360, 32.07], ["M9", 101.360, 38.07], ["M9", 101.360, 44.07], ["M9", 101.360, 75.27],
    ["M9", 101.360, 81.27], ["M9", 101.360, 87.27], ["M9", 101.360, 118.47], ["M9", 101.360, 124.47],
    ["M9", 101.360, 130.47], ["M9", 101.360, 161.67], ["M9", 101.360, 167.67], ["M9", 101.360, 173.67],
    ["M9", 122.960, 10.47], ["M9", 122.960, 16.47], ["M9", 122.960, 22.47], ["M9", 122.960, 53.67],
    ["M9", 122.960, 59.67], ["M9", 122.960, 65.67], ["M9", 122.960, 96.87], ["M9", 122.960, 102.87],
    ["M9", 122.960, 108.87], ["M9", 122.960, 140.07], ["M9", 122.960, 146.07], ["M9", 122.960, 152.07],
    ["M9", 144.560, 32.07], ["M9", 144.560, 38.07], ["M9", 144.560, 44.07], ["M9", 144.560, 75.27],
    ["M9", 144.560, 81.27], ["M9", 144.560, 87.27], ["M9", 144.560, 118.47], ["M9", 144.560, 124.47],
    ["M9", 144.560, 130.47], ["M9", 144.560, 161.67], ["M9", 144.560, 167.67], ["M9", 144.560, 173.67],
    ["M9", 166.160, 96.87], ["M9", 166.160, 102.87], ["M9", 166.160, 108.87], ["M9", 166.160, 140.07],
    ["M9", 166.160, 146.07], ["M9", 166.160, 152.07], ["M9", 187.760, 118.47], ["M9", 187.760, 124.47],
    ["M9", 187.760, 130.47], ["M9", 187.760, 161.67], ["M9", 187.760, 167.67], ["M9", 187.760, 173.67],
    ["M9", 209.360, 96.87], ["M9", 209.360, 102.87], ["M9", 209.360, 108.87], ["M9", 209.360, 140.07],
    ["M9", 209.360, 146.07], ["M9", 209.360, 152.07], ["M9", 230.960, 118.47], ["M9", 230.960, 124.47],
    ["M9", 230.960, 130.47], ["M9", 230.960, 161.67], ["M9", 230.960, 167.67], ["M9", 230.960, 173.67],
    ["M9", 252.560, 96.87], ["M9", 252.560, 102.87], ["M9", 252.560, 108.87], ["M9", 252.560, 140.07],
    ["M9", 252.560, 146.07], ["M9", 252.560, 152.07],
]
