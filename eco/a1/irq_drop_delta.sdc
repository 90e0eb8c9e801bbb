# Mapping of the drop interrupt's logic onto spare cells, in ps and fF
# Each input arrives 500 ps into the 909 ps cycle at SS: a register's clock arrival and clock-to-output into the
# wire to a spare cluster. Each output must leave 150 ps for the wire back and the setup of its flip-flop. The
# tight window makes synthesis map for depth rather than area, since the spares' wires are long.
create_clock -name clk -period 909
set_input_delay 500 -clock clk [all_inputs]
set_output_delay 150 -clock clk [all_outputs]
set_load 8 [all_outputs]
