# Reports shared by the stages from the clock tree on. They assume that the
# SDC has been read with the tree built, so that every clock is propagated.

proc is_register {inst} {
    return [regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

# Registers on a path from a data input or to an output. Clock, reset and
# scan enable ports are left out, because they reach every register.
proc port_registers {block} {
    set found {}
    set seen {}
    set pending {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "INPUT" || [regexp {^(clk|reg_clk|rst_n|reg_rst_n|scan_en)$} $name]} {
            continue
        }
        lappend pending [$bterm getNet]
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                dict set found [string map {\\ {}} [$inst getName]] 1
            } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }

    set seen {}
    set pending {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend pending [$bterm getNet]
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                dict set found [string map {\\ {}} [$inst getName]] 1
            } elseif {![[$inst getMaster] isBlock]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend pending [$input getNet]
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

# PORT SKEW
# Each port register's clock arrival against the mean of all registers of
# its clock, at every corner. The limit is 5% of the period or 30 ps,
# whichever is larger.
proc report_port_skew {block} {
    set ports {}
    foreach name [port_registers $block] {
        dict set ports $name 1
    }
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set worst_off 0.0
    dict for {clock pins} $latencies {
        set period [get_property [get_clocks $clock] period]
        set limit [expr {max(0.05 * $period, 30.0)}]
        set times {}
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend times $corner [list [string map {\\ {}} [sta::get_full_name [$pin instance]]] [expr {$time * 1e12}]]
            }
        }
        dict for {corner entries} $times {
            set sum 0.0
            foreach entry $entries {
                set sum [expr {$sum + [lindex $entry 1]}]
            }
            set mean [expr {$sum / [llength $entries]}]
            set count 0
            set over 0
            set worst {0.0 none 0.0}
            set earliest 1e9
            set latest -1e9
            foreach entry $entries {
                lassign $entry name time
                set earliest [expr {min($earliest, $time)}]
                set latest [expr {max($latest, $time)}]
                if {![dict exists $ports $name]} {
                    continue
                }
                incr count
                set off [expr {abs($time - $mean)}]
                if {$off > $limit} {
                    incr over
                }
                if {$off > [lindex $worst 0]} {
                    set worst [list $off $name $time]
                }
            }
            lassign $worst off name time
            set worst_off [expr {max($worst_off, $off)}]
            puts [format "port skew %s %s: %d registers, mean %.1f ps, spread %.1f to %.1f ps, %d port registers, worst %.1f ps off (%s at %.1f ps), %d over %.1f ps" \
                $clock $corner [llength $entries] $mean $earliest $latest $count $off $name $time $over $limit]
        }
    }
    return $worst_off
}

# FLUSH REFILL READ
# The free-list rows at the restored head are read in the cycle after the
# flush is registered, through the 64-way select of the head copies.
proc report_flush_refill {} {
    set sources [get_cells {flush_snap_id_q* u_snapshot.g_head*copy*}]
    set sinks [get_cells {u_free_list.*}]
    foreach corner {slow fast} {
        puts "flush refill read, $corner corner"
        report_checks -path_delay max -from $sources -to $sinks -scenes $corner -fields {slew cap fanout} -digits 1
    }
}

# SUMMARY
proc report_summary {stage} {
    foreach corner {slow fast} {
        foreach {side words} {max setup min hold} {
            utl::redirectStringBegin
            report_checks -path_delay $side -scenes $corner -format end -group_path_count 1
            set text [utl::redirectStringEnd]
            set slack none
            foreach line [split $text "\n"] {
                if {[regexp {(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> value] && ($slack eq "none" || $value < $slack)} {
                    set slack $value
                }
            }
            puts "$stage: $words slack $corner $slack ps"
        }
    }
    puts [format "%s: max slew violations %d, worst slew slack %.1f ps" $stage [sta::max_slew_violation_count] \
        [sta::max_slew_check_slack]]
    report_clock_pin_slew $stage
    report_tns
    report_design_area
}

# Worst slew at the registers' and macros' clock pins, by clock, at the slow
# corner.
proc report_clock_pin_slew {stage} {
    set worst {}
    set macro_clock_pins [get_pins -quiet -of_objects [get_cells -quiet *u_macro] -filter "is_clock"]
    foreach pin [concat [get_pins -hierarchical */CLK] $macro_clock_pins] {
        set clocks [get_property $pin clocks]
        if {$clocks eq ""} {
            continue
        }
        set clock [get_property [lindex $clocks 0] name]
        set slew [get_property $pin slew_max]
        if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
            dict set worst $clock [list $slew [get_full_name $pin]]
        }
    }
    dict for {clock entry} $worst {
        puts [format "%s: clock pin slew %s %.1f ps at %s" $stage $clock {*}$entry]
    }
}
