# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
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
# Scan shift is off in functional mode. The flow releases this (flow/renamer.sdc)
# so that shift paths get hold repair.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
# A neighbour's BUFx4 drives every input. An output sees one gate of the
# neighbour and about 20 um of M5 or M7 (0.17 fF/um), so 4 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE INTERFACES
set core [at_mean_arrival clk]

set decode_in [get_ports -filter "direction == input" dec_*]
set_input_delay {*}$core -max 560 $decode_in
set_input_delay {*}$core -min 0 $decode_in

set_input_delay {*}$core -max 680 [get_ports dsp_credit]
set_input_delay {*}$core -min 0 [get_ports dsp_credit]

set_input_delay {*}$core -max 680 [get_ports wb_*]
set_input_delay {*}$core -min 0 [get_ports wb_*]

set_input_delay {*}$core -max 500 [get_ports ret_*]
set_input_delay {*}$core -min 0 [get_ports ret_*]

set_input_delay {*}$core -max 680 [get_ports flush_*]
set_input_delay {*}$core -min 0 [get_ports flush_*]

set core_out [get_ports -filter "direction == output" {dec_ready dsp_*}]
set_output_delay {*}$core -max 625 $core_out
set_output_delay {*}$core -min 0 $core_out

# REGISTER PORT
set register [at_mean_arrival reg_clk]

set_input_delay {*}$register -max 4000 [get_ports {reg_req reg_addr*}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_addr*}]

set_output_delay {*}$register -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata*}]

# SCAN PORTS
# Chain 23 holds the reg_clk flops and the others the clk flops. Shift is off
# here, so half a period is given for the flow's sake.
for {set chain 0} {$chain < 23} {incr chain} {
    set_input_delay {*}$core -max 625 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$core -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$core -max 625 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$core -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$register -max 5000 [get_ports {scan_in[23]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$register -max 5000 [get_ports {scan_out[23]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[23]}]

# scan_en is static in capture and in shift. The flow releases it and builds
# its buffer tree within one period of the clock edge.
set_input_delay {*}$core 0 [get_ports scan_en]

# RESETS
# Both resets assert asynchronously and are released through ren_reset_sync.
# The input delays only keep check_setup from listing them. The assertion must
# reach the synchronizer flops within one clk period, and removal is not
# checked because the release is synchronized inside.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] 1250
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CLOCK CROSSINGS
# The request and acknowledge levels cross through two-flop synchronizers and
# the held address and data words are stable for two cycles of the receiving
# clock before they are sampled. One clk period bounds every crossing path.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 1250
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 1250
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
