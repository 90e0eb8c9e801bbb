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

# Power: bumps on the 32.4 um array that the chip must give the block, VDD and VSS alternating, fed at three
# points on each M9 strap of its net under each 16 um pad (flow/bumps.py --pitch 32.4 --align on route-11's DEF).
# The bump-pitch study is in runs/power-01.rst.
# The drop takes at least 3 mW for each fakeram_256x128 and 2 mW for each fakeregfile_128x64. With their clocks
# gated the macros' views give less, down to 0.39 and 1.02 mW for the quietest copies on the workload (power-02),
# so each copy gets that shortfall on top, and every copy counts at least its floor.
[power]
macro_mw.fakeram_256x128 = 2.62
macro_mw.fakeregfile_128x64 = 0.99
sources.VDD = [
    ["M9", 28.760, 4.26], ["M9", 28.760, 10.26], ["M9", 28.760, 16.26], ["M9", 17.960, 4.26],
    ["M9", 17.960, 10.26], ["M9", 17.960, 16.26], ["M9", 28.760, 69.06], ["M9", 28.760, 75.06],
    ["M9", 28.760, 81.06], ["M9", 17.960, 69.06], ["M9", 17.960, 75.06], ["M9", 17.960, 81.06],
    ["M9", 28.760, 133.86], ["M9", 28.760, 139.86], ["M9", 28.760, 145.86], ["M9", 17.960, 133.86],
    ["M9", 17.960, 139.86], ["M9", 17.960, 145.86], ["M9", 61.160, 36.66], ["M9", 61.160, 42.66],
    ["M9", 61.160, 48.66], ["M9", 50.360, 36.66], ["M9", 50.360, 42.66], ["M9", 50.360, 48.66],
    ["M9", 61.160, 101.46], ["M9", 61.160, 107.46], ["M9", 61.160, 113.46], ["M9", 50.360, 101.46],
    ["M9", 50.360, 107.46], ["M9", 50.360, 113.46], ["M9", 61.160, 166.26], ["M9", 61.160, 172.26],
    ["M9", 61.160, 178.26], ["M9", 50.360, 166.26], ["M9", 50.360, 172.26], ["M9", 50.360, 178.26],
    ["M9", 93.560, 4.26], ["M9", 93.560, 10.26], ["M9", 93.560, 16.26], ["M9", 82.760, 4.26],
    ["M9", 82.760, 10.26], ["M9", 82.760, 16.26], ["M9", 93.560, 69.06], ["M9", 93.560, 75.06],
    ["M9", 93.560, 81.06], ["M9", 82.760, 69.06], ["M9", 82.760, 75.06], ["M9", 82.760, 81.06],
    ["M9", 93.560, 133.86], ["M9", 93.560, 139.86], ["M9", 93.560, 145.86], ["M9", 82.760, 133.86],
    ["M9", 82.760, 139.86], ["M9", 82.760, 145.86], ["M9", 125.960, 36.66], ["M9", 125.960, 42.66],
    ["M9", 125.960, 48.66], ["M9", 115.160, 36.66], ["M9", 115.160, 42.66], ["M9", 115.160, 48.66],
    ["M9", 125.960, 101.46], ["M9", 125.960, 107.46], ["M9", 125.960, 113.46], ["M9", 115.160, 101.46],
    ["M9", 115.160, 107.46], ["M9", 115.160, 113.46], ["M9", 125.960, 166.26], ["M9", 125.960, 172.26],
    ["M9", 125.960, 178.26], ["M9", 115.160, 166.26], ["M9", 115.160, 172.26], ["M9", 115.160, 178.26],
    ["M9", 158.360, 4.26], ["M9", 158.360, 10.26], ["M9", 158.360, 16.26], ["M9", 147.560, 4.26],
    ["M9", 147.560, 10.26], ["M9", 147.560, 16.26], ["M9", 158.360, 69.06], ["M9", 158.360, 75.06],
    ["M9", 158.360, 81.06], ["M9", 147.560, 69.06], ["M9", 147.560, 75.06], ["M9", 147.560, 81.06],
    ["M9", 158.360, 133.86], ["M9", 158.360, 139.86], ["M9", 158.360, 145.86], ["M9", 147.560, 133.86],
    ["M9", 147.560, 139.86], ["M9", 147.560, 145.86], ["M9", 190.760, 101.46], ["M9", 190.760, 107.46],
    ["M9", 190.760, 113.46], ["M9", 179.960, 101.46], ["M9", 179.960, 107.46], ["M9", 179.960, 113.46],
    ["M9", 190.760, 166.26], ["M9", 190.760, 172.26], ["M9", 190.760, 178.26], ["M9", 179.960, 166.26],
    ["M9", 179.960, 172.26], ["M9", 179.960, 178.26], ["M9", 223.160, 133.86], ["M9", 223.160, 139.86],
    ["M9", 223.160, 145.86], ["M9", 212.360, 133.86], ["M9", 212.360, 139.86], ["M9", 212.360, 145.86],
    ["M9", 255.560, 101.46], ["M9", 255.560, 107.46], ["M9", 255.560, 113.46], ["M9", 244.760, 101.46],
    ["M9", 244.760, 107.46], ["M9", 244.760, 113.46], ["M9", 255.560, 166.26], ["M9", 255.560, 172.26],
    ["M9", 255.560, 178.26], ["M9", 244.760, 166.26], ["M9", 244.760, 172.26], ["M9", 244.760, 178.26],
]
sources.VSS = [
    ["M9", 25.760, 36.66], ["M9", 25.760, 42.66], ["M9", 25.760, 48.66], ["M9", 14.960, 36.66],
    ["M9", 14.960, 42.66], ["M9", 14.960, 48.66], ["M9", 25.760, 101.46], ["M9", 25.760, 107.46],
    ["M9", 25.760, 113.46], ["M9", 14.960, 101.46], ["M9", 14.960, 107.46], ["M9", 14.960, 113.46],
    ["M9", 25.760, 166.26], ["M9", 25.760, 172.26], ["M9", 25.760, 178.26], ["M9", 14.960, 166.26],
    ["M9", 14.960, 172.26], ["M9", 14.960, 178.26], ["M9", 58.160, 4.26], ["M9", 58.160, 10.26],
    ["M9", 58.160, 16.26], ["M9", 47.360, 4.26], ["M9", 47.360, 10.26], ["M9", 47.360, 16.26],
    ["M9", 58.160, 69.06], ["M9", 58.160, 75.06], ["M9", 58.160, 81.06], ["M9", 47.360, 69.06],
    ["M9", 47.360, 75.06], ["M9", 47.360, 81.06], ["M9", 58.160, 133.86], ["M9", 58.160, 139.86],
    ["M9", 58.160, 145.86], ["M9", 47.360, 133.86], ["M9", 47.360, 139.86], ["M9", 47.360, 145.86],
    ["M9", 90.560, 36.66], ["M9", 90.560, 42.66], ["M9", 90.560, 48.66], ["M9", 79.760, 36.66],
    ["M9", 79.760, 42.66], ["M9", 79.760, 48.66], ["M9", 90.560, 101.46], ["M9", 90.560, 107.46],
    ["M9", 90.560, 113.46], ["M9", 79.760, 101.46], ["M9", 79.760, 107.46], ["M9", 79.760, 113.46],
    ["M9", 90.560, 166.26], ["M9", 90.560, 172.26], ["M9", 90.560, 178.26], ["M9", 79.760, 166.26],
    ["M9", 79.760, 172.26], ["M9", 79.760, 178.26], ["M9", 122.960, 4.26], ["M9", 122.960, 10.26],
    ["M9", 122.960, 16.26], ["M9", 112.160, 4.26], ["M9", 112.160, 10.26], ["M9", 112.160, 16.26],
    ["M9", 122.960, 69.06], ["M9", 122.960, 75.06], ["M9", 122.960, 81.06], ["M9", 112.160, 69.06],
    ["M9", 112.160, 75.06], ["M9", 112.160, 81.06], ["M9", 122.960, 133.86], ["M9", 122.960, 139.86],
    ["M9", 122.960, 145.86], ["M9", 112.160, 133.86], ["M9", 112.160, 139.86], ["M9", 112.160, 145.86],
    ["M9", 155.360, 36.66], ["M9", 155.360, 42.66], ["M9", 155.360, 48.66], ["M9", 144.560, 36.66],
    ["M9", 144.560, 42.66], ["M9", 144.560, 48.66], ["M9", 155.360, 101.46], ["M9", 155.360, 107.46],
    ["M9", 155.360, 113.46], ["M9", 144.560, 101.46], ["M9", 144.560, 107.46], ["M9", 144.560, 113.46],
    ["M9", 155.360, 166.26], ["M9", 155.360, 172.26], ["M9", 155.360, 178.26], ["M9", 144.560, 166.26],
    ["M9", 144.560, 172.26], ["M9", 144.560, 178.26], ["M9", 187.760, 133.86], ["M9", 187.760, 139.86],
    ["M9", 187.760, 145.86], ["M9", 176.960, 133.86], ["M9", 176.960, 139.86], ["M9", 176.960, 145.86],
    ["M9", 220.160, 101.46], ["M9", 220.160, 107.46], ["M9", 220.160, 113.46], ["M9", 209.360, 101.46],
    ["M9", 209.360, 107.46], ["M9", 209.360, 113.46], ["M9", 220.160, 166.26], ["M9", 220.160, 172.26],
    ["M9", 220.160, 178.26], ["M9", 209.360, 166.26], ["M9", 209.360, 172.26], ["M9", 209.360, 178.26],
    ["M9", 252.560, 133.86], ["M9", 252.560, 139.86], ["M9", 252.560, 145.86], ["M9", 241.760, 133.86],
    ["M9", 241.760, 139.86], ["M9", 241.760, 145.86],
]
