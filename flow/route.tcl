source flow/load_corners.tcl
source flow/reports.tcl

read_db $results/5_1_grt.odb
set ::clock_tree_built 1
source flow/design.tcl

# ANTENNAS
# The kit's technology LEF states no antenna rules and the kit has no diode
# cell, so the check must come out clean and there is nothing to repair.
check_antennas -report_file $reports/5_antennas.rpt
set antenna_nets [ant::antenna_violation_count]
if {$antenna_nets} {
    error "route: $antenna_nets nets break antenna rules, and the kit has no diode to repair them"
}

# DETAILED ROUTE
# Twelve threads, since nothing else runs beside the router. Its result
# depends on the thread count, so the count is fixed here.
set_thread_count 12
detailed_route -output_drc $reports/5_route_drc.rpt -save_guide_updates -verbose 1

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $results/5_route.odb
write_def $results/5_route.def

# EXTRACTION
# The kit has one set of extraction rules, read for both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/5_route.spef
}

# REPORTS
utl::redirectFileBegin $reports/5_route_setup.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1
utl::redirectFileEnd

utl::redirectFileBegin $reports/5_route_hold.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1
utl::redirectFileEnd

utl::redirectFileBegin $reports/5_route_flush_refill.rpt
report_flush_refill
utl::redirectFileEnd

utl::redirectFileBegin $reports/5_route_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

report_port_skew $block
report_summary route
