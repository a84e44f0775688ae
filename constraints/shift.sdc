# HORNERO-RANS scan shift, times in ps and capacitances in fF

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only. Their own arcs take twice the margin of
# the other cells, and the setup and hold checks at their input pins are 10%
# longer than the views give (-cell_delay scales arcs only, -cell_check the
# checks; an early factor above 1 lengthens hold)
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port gets 30% of the shift period
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
