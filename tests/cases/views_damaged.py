"""Bad input for the views check: in a copy of a build's views, the abstract loses its pin egress_valid, the
fast functional model takes the slow one's cell under its own library header, as a session with both corners
loaded can give it, and the functional models' SDC gets a set_driving_cell line back."""
import re
import sys

source, target, top = sys.argv[1:4]

with open(f"{source}/{top}.lef") as reading:
    abstract = reading.read()
pin = re.compile(r"^  PIN egress_valid\n.*?^  END egress_valid\n", re.M | re.S)
abstract, dropped = pin.subn("", abstract)
if dropped != 1:
    sys.exit("views_damaged: no pin egress_valid in the abstract")
with open(f"{target}/{top}.lef", "w") as writing:
    writing.write(abstract)

with open(f"{source}/{top}_func_ff.lib") as reading:
    fast = reading.read()
with open(f"{source}/{top}_func_ss.lib") as reading:
    slow = reading.read()
cell = re.compile(r'^\s*cell \("?' + re.escape(top) + r'"?\)', re.M)
fast_cell, slow_cell = cell.search(fast), cell.search(slow)
if not fast_cell or not slow_cell:
    sys.exit(f"views_damaged: no cell {top} in the functional models")
with open(f"{target}/{top}_func_ff.lib", "w") as writing:
    writing.write(fast[:fast_cell.start()] + slow[slow_cell.start():])
with open(f"{target}/work/func_no_driver.sdc", "a") as writing:
    writing.write("set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports clk]\n")
print(f"views_damaged: {target} has no egress_valid in its abstract, the slow cell in {top}_func_ff.lib and a driving "
      "cell in work/func_no_driver.sdc")
