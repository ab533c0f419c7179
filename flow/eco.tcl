source flow/load_corners.tcl
source flow/reports.tcl

read_db $results/5_route.odb
set ::clock_tree_built 1
source flow/design.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $results/5_route.spef
}
report_summary "eco start"

# REPAIR ON EXTRACTED PARASITICS
# The incremental router needs the starting routes recorded before any edit.
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
repair_timing -setup_margin 0 -hold_margin 5 -verbose

# PLACEMENT OF NEW AND RESIZED CELLS
# Cells that the repair left alone are locked, so that legalization moves
# only the new and resized ones.
set locked {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] cells added, resized or moved"

# ROUTES OF TOUCHED NETS
# A net whose pins changed keeps its old wires unless they are destroyed,
# and the detailed router would then work around them.
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $nets] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/5_2_eco_congestion.rpt

# DETAILED ROUTE
# With no net touched the routing stands as it is, and the router is not run.
if {[dict size $nets]} {
    set_thread_count 8
    detailed_route -output_drc $reports/5_2_eco_drc.rpt -verbose 1
}

write_db $results/5_2_eco.odb
write_def $results/5_2_eco.def

# EXTRACTION AND REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_2_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/5_2_eco.spef
}

utl::redirectFileBegin $reports/5_2_eco_setup.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1
utl::redirectFileEnd

utl::redirectFileBegin $reports/5_2_eco_hold.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1
utl::redirectFileEnd

report_port_skew $block
report_summary eco
