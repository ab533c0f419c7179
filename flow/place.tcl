source flow/load.tcl

read_db $results/2_floorplan.odb
source flow/design.tcl

# GLOBAL PLACEMENT
# Target density sits ten points above the utilization that scan left.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set density [expr {min(0.85, $used / $core_area + 0.10)}]
puts [format "placement: utilization %.1f%%, target density %.2f" [expr {100.0 * $used / $core_area}] $density]
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

# The register port flops are released for legalization and repair.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
    }
}
write_db $results/3_1_place_gp.odb

# SCAN CHAINS AND SPARE CELLS
source flow/scan_stitch.tcl
source flow/spares.tcl
estimate_parasitics -placement

# PORT BUFFERS AND REPAIR
# Slew and capacitance are repaired to 80% of their limits in every stage up
# to global routing. In run r07 the worst nets (map entry flops driving read
# ports and snapshot data across the die) read up to 1.20 times their global
# route slew once extracted, and 113 pins ended over 320 ps.
set slew_margin 20
set cap_margin 20
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CONSTRAINTS
# Every endpoint must be constrained. check_setup only reports, so its
# findings stop the flow here. The spare flops' clock pins are tied low, so
# they are the only unclocked register pins that may be listed.
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_input_delay -loops -generated_clocks
set setup_findings [string trim [utl::redirectStringEnd]]
utl::redirectStringBegin
check_setup -verbose -no_clock
foreach line [split [string trim [utl::redirectStringEnd]] \n] {
    if {![regexp {^Warning: There (is|are) [0-9]+ unclocked register/latch pins?\.$} $line]
            && ![regexp {^  spare_[0-9]+_flop/CLK$} $line]} {
        append setup_findings \n $line
    }
}
set setup_findings [string trim $setup_findings]
if {$setup_findings ne ""} {
    puts $setup_findings
    error "check_setup is not clean"
}

write_db $results/3_place.odb
write_def $results/3_place.def

# REPORTS
utl::redirectFileBegin $reports/3_place_cells.rpt
report_cell_usage -verbose
utl::redirectFileEnd

utl::redirectFileBegin $reports/3_place_setup.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1
utl::redirectFileEnd

utl::redirectFileBegin $reports/3_place_hold.rpt
report_checks -path_delay min -group_path_count 5 -digits 1
utl::redirectFileEnd

utl::redirectFileBegin $reports/3_place_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

report_worst_slack -max
report_tns
report_design_area
