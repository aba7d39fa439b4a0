create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram views are typical only, so their arcs carry 10%
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# shift mode holds the scan enable, and with it the clock gates' test enable,
# at 1
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ports on clk, counted from the mean clock arrival; the functional budgets
# are kept as they are
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max 4000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# command, write beats, injection and reset inputs
set_input_delay {*}$outside -max 500 [get_ports {cmd_valid cmd_op[*] cmd_line[*] inj_arm inj_parity inj_bit[*] rst}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_op[*] cmd_line[*] inj_arm inj_parity inj_bit[*] rst}]
set_input_delay {*}$outside -max 300 [get_ports {wb_valid wb_beat wb_rebuild wb_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {wb_valid wb_beat wb_rebuild wb_data[*]}]

# read, delta and status outputs
set_output_delay {*}$outside -max 420 [get_ports {rd_valid rd_status[*] rd_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rd_valid rd_status[*] rd_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports {dl_valid dl_kind[*] dl_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dl_valid dl_kind[*] dl_data[*]}]
set_output_delay {*}$outside -max 550 [get_ports {gate_done squash rb_request rb_done err_valid err_kind[*] err_line[*] inj_used}]
set_output_delay {*}$outside -min 0 [get_ports {gate_done squash rb_request rb_done err_valid err_kind[*] err_line[*] inj_used}]
