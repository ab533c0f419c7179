source flow/load_corners.tcl
source flow/reports.tcl

read_db $results/5_2_eco.odb
set ::clock_tree_built 1
source flow/design.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $results/5_2_eco.spef
}
report_summary "eco vt start"

# THRESHOLD SWAP ON THE ROUTED DATABASE
# Logic cells on the worst setup paths at SS move to the next faster threshold
# voltage, RVT to LVT and then LVT to SLVT. The flavours share footprint and
# pin shapes, so the routes and the extraction stand and no router pass is
# needed. The full reroute of the ECO stage moved the register port's
# crossing path by 15 ps (run r12). Flops and clock gates are left alone,
# because the list bars SLVT sequential cells.
set target_ps 3.0
set dont_use_names [string trim [read [open $::env(CELL_LIST_DIR)/dont_use.txt]]]
set database [ord::get_db]
set swaps 0

proc worst_setup_text {count} {
    utl::redirectStringBegin
    report_checks -path_delay max -scenes slow -group_path_count $count -digits 1
    return [utl::redirectStringEnd]
}

proc faster_master {name} {
    global dont_use_names database
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $name]} {
        return ""
    }
    if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $name -> stem flavour]} {
        return ""
    }
    set faster [expr {$flavour eq "R" ? "${stem}_ASAP7_75t_L" : "${stem}_ASAP7_75t_SL"}]
    if {$faster in $dont_use_names || [$database findMaster $faster] eq "NULL"} {
        return ""
    }
    return $faster
}

for {set round 1} {$round <= 12} {incr round} {
    set text [worst_setup_text 20]
    set worst ""
    set failing {}
    set slack ""
    set cells {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*Startpoint:} $line]} {
            set cells {}
        } elseif {[regexp {\s(\S+)/\S+\s+\((\w+_ASAP7_75t_\w+)\)\s*$} $line -> inst_name master]} {
            lappend cells [list $inst_name $master]
        } elseif {[regexp {(-?[0-9.]+)\s+slack\s+\((VIOLATED|MET)\)} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < $target_ps} {
                lappend failing $cells
            }
        }
    }
    if {$worst eq ""} {
        error "eco vt: no setup slack read from the report"
    }
    puts [format "eco vt: round %d, worst setup slack %.1f ps, %d paths under %.1f ps" $round $worst \
        [llength $failing] $target_ps]
    if {[llength $failing] == 0} {
        break
    }

    # One flavour step a round for every cell on the failing paths, RVT first.
    set changed 0
    foreach flavour {R L} {
        foreach path $failing {
            foreach cell $path {
                lassign $cell inst_name master
                if {![string match "*_ASAP7_75t_$flavour" $master]} {
                    continue
                }
                set faster [faster_master $master]
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL"} {
                    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
                }
                if {$faster eq "" || $inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
                    continue
                }
                $inst swapMaster [$database findMaster $faster]
                puts "eco vt: [$inst getName] from $master to $faster"
                incr changed
            }
        }
        if {$changed} {
            break
        }
    }
    incr swaps $changed
    if {$changed == 0} {
        puts "eco vt: no faster flavour left on the failing paths"
        break
    }
}
puts "eco vt: $swaps cells swapped to a faster threshold voltage"
report_summary "eco vt"

write_db $results/5_3_eco_vt.odb

utl::redirectFileBegin $reports/5_3_eco_vt_setup.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1
utl::redirectFileEnd
