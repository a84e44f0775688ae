# HORNERO-RANS functional mode, times in ps and capacitances in fF

# Core clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan shift is off in functional operation, which also leaves every clock gate to its enable
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {s_hist_tready s_enc_tready}]
set_load 10 [get_ports {m_out_tdata[*] m_out_tkeep[*] m_out_tlast m_out_tvalid scan_out[*]}]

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

# Histogram and encode streams
set stream_inputs [get_ports {s_hist_tdata[*] s_hist_tkeep[*] s_hist_tuser s_hist_tlast s_hist_tvalid s_enc_tdata[*] s_enc_tkeep[*] s_enc_tlast s_enc_tvalid}]
set_input_delay {*}$outside -max 380 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 380 [get_ports {s_hist_tready s_enc_tready}]
set_output_delay {*}$outside -min 0 [get_ports {s_hist_tready s_enc_tready}]

# Output stream
set_input_delay {*}$outside -max 470 [get_ports m_out_tready]
set_input_delay {*}$outside -min 0 [get_ports m_out_tready]
set_output_delay {*}$outside -max 470 [get_ports {m_out_tdata[*] m_out_tkeep[*] m_out_tlast m_out_tvalid}]
set_output_delay {*}$outside -min 0 [get_ports {m_out_tdata[*] m_out_tkeep[*] m_out_tlast m_out_tvalid}]

# Reset and scan ports
set_input_delay {*}$outside -max 470 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
