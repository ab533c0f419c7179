source flow/load_corners.tcl
source flow/reports.tcl

read_db $results/5_3_eco_vt.odb
set ::clock_tree_built 1
source flow/design.tcl

# FILL
# Plain fillers only: decaps added after routing can come within spacing of
# the signal wires on M1. The placer wants a filler of each threshold
# voltage in use, since a gap takes the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_pg.v

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final.spef
}

# TIMING REPORTS
utl::redirectFileBegin $reports/6_final_setup.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1
utl::redirectFileEnd

utl::redirectFileBegin $reports/6_final_hold.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1
utl::redirectFileEnd

utl::redirectFileBegin $reports/6_final_flush_refill.rpt
report_flush_refill
utl::redirectFileEnd

utl::redirectFileBegin $reports/6_final_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

utl::redirectFileBegin $reports/6_final_skew.rpt
report_port_skew $block
utl::redirectFileEnd

# STATIC DROP
# The platform gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021). They get the extraction rules' values here. The macros draw
# the specification's 2 mW and 3.5 mW, the logic its power at a uniform 0.2
# activity, so this is an estimate until the workload's activity is read.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.2
report_power -scene slow
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_64x28"} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.002
    } elseif {$master eq "fakeregfile_64x64"} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.0035
    }
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -voltage_file $reports/6_final_ir_$net.csv
}

report_port_skew $block
report_summary final
