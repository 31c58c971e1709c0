# A constraint on a port that does not exist, and the clock without any port
# budget: the placed check must fail on both
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_input_delay 1.0 -clock clk_core [get_ports rf_write_valid]
