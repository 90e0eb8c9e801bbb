# Mapping of the drop interrupt's logic onto spare cells, in ps and fF
# Each input arrives 500 ps into the 909 ps cycle at SS: a register's clock arrival and clock-to-output into the
# wire to a spare cluster. Each output must leave 150 ps for the wire back and the setup of its flip-flop. The
# tight window makes synthesis map for depth rather than area, since the spares' wires are long.
create_clock -name clk -period 909
set_input_delay 500 -clock clk [all_inputs]

# The core reset reaches the register block late in its tree (750 to 850 ps at SS under the pin's one-cycle bound),
# and the old next states are late by nature, so synthesis puts them into the last cells.
set_input_delay 800 -clock clk [get_ports core_run]
set_input_delay 850 -clock clk [get_ports {line_base rdata1_base rdata1_input}]
set_output_delay 150 -clock clk [all_outputs]
set_load 8 [all_outputs]
