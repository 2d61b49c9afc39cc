# ============================================================================
# clock_case_shift.sdc : small clocked block at the shift period
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_input_delay  -clock clk 250 [get_ports data_in*]
set_output_delay -clock clk 100 [get_ports data_out*]
