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

# SLEW BY DRIVER SIZE
# Drivers of nets within 10 ps of the 320 ps slew limit at SS take the next
# drive of their own type and Vt. Buffering on extracted wires stopped the
# router (run r08), while a resized cell routes like any timing repair.
set_max_transition 310 [current_design]
utl::redirectStringBegin
report_check_types -max_slew -violators
set slew_report [utl::redirectStringEnd]
set_max_transition 320 [current_design]
set dont_use_names [string trim [read [open $::env(CELL_LIST_DIR)/dont_use.txt]]]
set slow_drivers {}
foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set net [get_nets -of_objects [get_pins [string map [list "\[" "\\\[" "\]" "\\\]"] $pin_name]]]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
        error "eco: net [get_full_name $net] of $pin_name has no single driver"
    }
    dict set slow_drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] [get_full_name $net]
}
set database [ord::get_db]
dict for {name net} $slow_drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+x)([0-9]+)(f?_ASAP7_75t_\w+)$} $master -> stem drive suffix]} {
        error "eco: no larger drive for $master of $name on $net"
    }
    set larger ""
    for {set size [expr {$drive + 1}]} {$size <= $drive + 4 && $larger eq ""} {incr size} {
        set candidate $stem$size$suffix
        if {[$database findMaster $candidate] ne "NULL" && $candidate ni $dont_use_names} {
            set larger $candidate
        }
    }
    if {$larger eq ""} {
        error "eco: no larger drive for $master of $name on $net"
    }
    $inst swapMaster [$database findMaster $larger]
    puts "eco: $name from $master to $larger for the slew on $net"
}
puts "eco: [dict size $slow_drivers] drivers resized for slew"

# Buffer insertion and removal are left out of the repair. The global routes
# that the incremental router rebuilds from the detailed router's guides have
# no vias, so most loads look unconnected, and a buffer tree built on them
# stopped the repair with RSZ-0074 at a 5 ps setup margin (run r12).
repair_timing -setup_margin 5 -hold_margin 5 -sequence "vt_swap,sizeup,swap,clone,split" -verbose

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

# ROUTES
# The nets of new, moved and resized cells are routed again, and so is every
# clock net. A swap to another threshold voltage keeps the footprint and pin
# shapes, so its nets stand. With the clock wires kept from the first route,
# the router broke M1 spacing at 3,552 clock buffer pins and no iteration
# removed them (run r19), so the clock nets are routed afresh with their
# spacing rule.
proc footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} stem
    return $stem
}
set routed_again {}
foreach inst $changed {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] old_master old_x old_y
        if {[footprint $old_master] eq [footprint [[$inst getMaster] getName]] && [list $old_x $old_y] eq [$inst getLocation]} {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
            dict set routed_again [$net getName] $net
        }
    }
}
set touched [dict size $routed_again]
if {$touched} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && ([$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL")} {
            dict set routed_again [$net getName] $net
        }
    }
}
dict for {name net} $routed_again {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set nets [dict size $routed_again]
puts "eco: $nets nets rerouted, $touched of them touched by the repair"
global_route -end_incremental -congestion_report_file $reports/5_2_eco_congestion.rpt

# DETAILED ROUTE
# With no net touched the routing stands as it is, and the router is not run.
# A partial route that still has faults after 16 iterations is dropped, and
# every signal wire is routed again from the kept guides, as releases 1.0 and
# 1.1 did (112 minutes on 8 threads in run r15). The partial route starts
# from about 7,000 faults and the full route from 36,000, which took eight
# iterations (run r20). A pin without an access point (DRT-1231) on a cell
# that the repair left alone stops the partial route too (runs r08 and r10),
# and takes the same way.
if {$nets} {
    set_thread_count 12
    set partial [catch {detailed_route -output_drc $reports/5_2_eco_drc_partial.rpt -droute_end_iter 16 -verbose 1} message]
    if {$partial} {
        puts "eco: partial route stopped: $message"
        set faults -1
    } else {
        set faults [drt::detailed_route_num_drvs]
        puts "eco: partial route of $nets nets left $faults faults"
    }
    if {$faults != 0} {
        set nets 0
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr nets
            }
        }
        puts "eco: every signal wire routed again, $nets nets"
        detailed_route -output_drc $reports/5_2_eco_drc.rpt -verbose 1
    }
    set faults [drt::detailed_route_num_drvs]
    puts "eco: detailed route left $faults faults"
    if {$faults != 0} {
        error "eco: detailed routing left $faults faults"
    }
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
