# CLOCKS
# The tester runs both clocks at 100 MHz during shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# TEST MODE
# Every scan flop takes SI, and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN PORTS
# Chain 23 holds the reg_clk flops and the others the clk flops. The tester
# gets 40% of the period on either side.
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

for {set chain 0} {$chain < 23} {incr chain} {
    set_input_delay {*}$core -max 4000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$core -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$core -max 4000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$core -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$register -max 4000 [get_ports {scan_in[23]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$register -max 4000 [get_ports {scan_out[23]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[23]}]

set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# FUNCTIONAL PORTS
# The tester holds the same 40% budget on the functional ports.
set core_in [get_ports -filter "direction == input" {dec_* dsp_* wb_* ret_* flush_*}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in

set core_out [get_ports -filter "direction == output" {dec_* dsp_*}]
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

set_input_delay {*}$register -max 4000 [get_ports {reg_req reg_addr*}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_addr*}]
set_output_delay {*}$register -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata*}]

# RESETS
# As in functional mode: asserted asynchronously, released through
# ren_reset_sync, and bounded to one clk period of the functional clock.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] 1250
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CLOCK CROSSINGS
# The chains never cross between the clocks. The functional crossings keep
# the bound of functional mode, one clk period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 1250
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 1250
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
