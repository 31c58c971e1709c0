# Clocks of the planted trunk faults
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_axi -period 16.667 [get_ports clk_axi]
