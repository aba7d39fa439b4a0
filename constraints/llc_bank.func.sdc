create_clock -name clk -period 889 [get_ports clk]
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

# functional mode holds the shift enable, and with it the clock gates' test
# enable, at 0
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets on clk, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# command from the issue register
set_input_delay {*}$outside -max 500 [get_ports {cmd_valid cmd_op[*] cmd_line[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_op[*] cmd_line[*]}]

# write beats from the fan-out register
set_input_delay {*}$outside -max 300 [get_ports {wb_valid wb_beat wb_rebuild wb_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {wb_valid wb_beat wb_rebuild wb_data[*]}]

# error injection
set_input_delay {*}$outside -max 500 [get_ports {inj_arm inj_parity inj_bit[*]}]
set_input_delay {*}$outside -min 0 [get_ports {inj_arm inj_parity inj_bit[*]}]
set_output_delay {*}$outside -max 550 [get_ports inj_used]
set_output_delay {*}$outside -min 0 [get_ports inj_used]

# read beats to the return mux
set_output_delay {*}$outside -max 420 [get_ports {rd_valid rd_status[*] rd_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rd_valid rd_status[*] rd_data[*]}]

# delta beats to the store
set_output_delay {*}$outside -max 500 [get_ports {dl_valid dl_kind[*] dl_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dl_valid dl_kind[*] dl_data[*]}]

# gate, rebuild and error reports to dispatch and the counters
set_output_delay {*}$outside -max 550 [get_ports {gate_done squash rb_request rb_done err_valid err_kind[*] err_line[*]}]
set_output_delay {*}$outside -min 0 [get_ports {gate_done squash rb_request rb_done err_valid err_kind[*] err_line[*]}]

# reset from the core reset synchronizer
set_input_delay {*}$outside -max 500 [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

# scan
set_input_delay {*}$outside -max 300 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
