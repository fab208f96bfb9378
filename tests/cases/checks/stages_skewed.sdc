# Clock of the stage self-test netlist
create_clock -name clk -period 841.7 [get_ports clk]
