source flow/load_corners.tcl
source flow/reports.tcl

read_db $results/4_cts.odb
set ::clock_tree_built 1
source flow/design.tcl
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# Signals and the tree stay on M2 to M7 (flow/design.tcl). M8 and M9 carry
# only the supply mesh.
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose} message]} {
    write_db $results/5_1_grt_failed.odb
    error "route: global route left overflow ($message), see $reports/5_1_congestion.rpt"
}
estimate_parasitics -global_routing
report_summary "global route"

# REPAIR ON ROUTED WIRES
# The tree's buffers stay where they are while repair cells are legalized,
# so that no clock net is rerouted. Legalizing and rerouting the repair
# moved hold at the snapshot macros' data pins from +10 to -61 ps in one
# pass, so the repair is repeated on the new routes, three rounds at most.
# Slew keeps the 20% margin of placement, which covers the gap between
# global and extracted routes that run r07 showed. Hold keeps the tree
# stage's 5 ps margin.
# Detailed routing starts only when setup is within 25 ps and hold within
# 5 ps. The router gains about 20 ps of setup on this kit, and the ECO
# stage takes the last hold misses.
foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
for {set round 1} {$round <= 3} {incr round} {
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup_margin 0 -hold_margin 5 -verbose
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
    estimate_parasitics -global_routing
    set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "route: round %d, setup %.1f ps, hold %.1f ps on global routes" $round $setup_slack $hold_slack]
    if {$setup_slack >= -25.0 && $hold_slack >= -5.0} {
        break
    }
}
write_db $results/5_1_grt.odb
write_guides $results/5_1_grt.guide

utl::redirectFileBegin $reports/5_1_grt_setup.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1
utl::redirectFileEnd

utl::redirectFileBegin $reports/5_1_grt_hold.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1
utl::redirectFileEnd
report_port_skew $block
report_summary "global route repaired"
if {$setup_slack < -25.0 || $hold_slack < -5.0} {
    error "route: timing too far from closure for detailed routing"
}
