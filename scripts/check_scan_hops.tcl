set chain_count 24
set max_chain 400
set limit 5.0
set problems {}

proc give_up {message} {
    puts "FAIL scan hops: $message"
    exit 1
}

# INPUTS
foreach variable {DESIGN_DB DESIGN_SPEF} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        give_up "$variable is not set"
    }
}
set database $::env(DESIGN_DB)
set spef $::env(DESIGN_SPEF)
foreach file [list $database $spef tests/scan/chains.tcl flow/load_corners.tcl flow/design.tcl] {
    if {![file isfile $file] || ![file readable $file]} {
        give_up "no readable file $file"
    }
}
if {![info exists ::env(FLOW_HOME)]} {
    give_up "FLOW_HOME is not set"
}
foreach {variable value} [list RESULTS_DIR [file dirname $database] REPORTS_DIR build/project_checks CELL_LIST_DIR build/cell_list] {
    if {![info exists ::env($variable)]} {
        set ::env($variable) $value
    }
}

# CHAIN WALK
# The walk is the one the shift simulation uses, taken from its own script
# so that both checks agree on what a chain is. Only its procs are read,
# because the rest of that script writes a netlist and stops on spare flops.
set file [open tests/scan/chains.tcl]
set text [read $file]
close $file
set walk {stage_inversion output_net chain_loads}
set command ""
foreach line [split $text "\n"] {
    append command $line "\n"
    if {![info complete $command]} {
        continue
    }
    if {[regexp {^\s*proc\s+(\S+)} $command -> name] && $name in $walk} {
        eval $command
    }
    set command ""
}
foreach name $walk {
    if {[info procs $name] eq ""} {
        give_up "tests/scan/chains.tcl defines no proc $name"
    }
}

# DATABASE AND PARASITICS
source flow/load_corners.tcl
if {[catch {read_db $database} message]} {
    give_up "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$database holds no block"
}
set ::clock_tree_built 1
source flow/design.tcl
foreach corner {slow fast} {
    if {[catch {read_spef -corner $corner $spef} message]} {
        give_up "cannot read $spef at the $corner corner: $message"
    }
}

# CHAINS
set chain_of {}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members {}
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend problems "chain $chain: scan_in\[$chain\] is missing or unconnected"
        lappend chains $members
        continue
    }
    set net [$scan_in getNet]
    set complete 0
    while {[llength $members] <= $max_chain} {
        set loads [chain_loads $net 0 8]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        set after "after [llength $members] flops"
        if {[llength $flops] == 1 && [llength $ports] == 0} {
            set inst [lindex $flops 0 1]
            set name [$inst getName]
            if {[dict exists $chain_of $name]} {
                lappend problems "chain $chain: $name $after is already on chain [dict get $chain_of $name]"
                break
            }
            dict set chain_of $name $chain
            lappend members $inst
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend problems "chain $chain: QN of $name is unconnected"
                break
            }
            continue
        }
        if {[llength $flops] == 0 && [llength $ports] == 1 && [lindex $ports 0 1] eq "scan_out\[$chain\]"} {
            set complete 1
        } elseif {[llength $flops] > 1} {
            lappend problems "chain $chain: forks $after into [join [lmap load $flops {[[lindex $load 1] getName]}] {, }]"
        } elseif {[llength $ports]} {
            lappend problems "chain $chain: reaches [join [lmap port $ports {lindex $port 1}] {, }] $after"
        } else {
            lappend problems "chain $chain: ends $after at net [$net getName] without reaching scan_out\[$chain\]"
        }
        break
    }
    if {!$complete && [llength $members] > $max_chain} {
        lappend problems "chain $chain: longer than $max_chain flops"
    }
    if {$complete && ![llength $members]} {
        lappend problems "chain $chain: holds no flop"
    }
    lappend chains $members
}

# SPARE AND UNCHAINED FLOPS
# Spare scan flops have tied inputs and belong to no chain.
set spares 0
set unchained {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $chain_of [$inst getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spares
    } else {
        lappend unchained [$inst getName]
    }
}
if {[llength $unchained]} {
    lappend problems "[llength $unchained] scan flops are on no chain, first [join [lrange $unchained 0 2] {, }]"
}

# CLOCK ARRIVALS
# Each register's arrival is midway between its early and late latency at
# each corner, as the restitch and the port skew report measure it.
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
        dict set arrivals [string map {\\ {}} [sta::get_full_name [$pin instance]]] $corners
    }
}

# HOPS
set hops 0
set late {}
foreach corner {slow fast} {
    dict set over $corner 0
    dict set worst $corner {-inf "" "" "" ""}
}
set chain 0
foreach members $chains {
    set position 0
    set previous ""
    foreach inst $members {
        set name [string map {\\ {}} [$inst getName]]
        if {![dict exists $arrivals $name]} {
            lappend problems "chain $chain: $name has no clock arrival"
            set previous ""
            incr position
            continue
        }
        if {$previous ne ""} {
            incr hops
            set skews {}
            foreach corner {slow fast} {
                set skew [expr {([dict get $arrivals $name $corner] - [dict get $arrivals $previous $corner]) * 1e12}]
                dict set skews $corner $skew
                if {$skew > $limit} {
                    dict incr over $corner
                }
                if {$skew > [lindex [dict get $worst $corner] 0]} {
                    dict set worst $corner [list $skew $previous $name $chain $position]
                }
            }
            if {max([dict get $skews slow], [dict get $skews fast]) > $limit} {
                lappend late [format "late hop chain %d position %d: %s to %s, %.1f ps slow, %.1f ps fast" \
                    $chain $position $previous $name [dict get $skews slow] [dict get $skews fast]]
            }
        }
        set previous $name
        incr position
    }
    incr chain
}

# REPORT
set traced [tcl::mathop::+ {*}[lmap members $chains {llength $members}]]
puts "scan hops: $chain_count chains, $traced flops, $hops hops, $spares spare scan flops left out"
foreach line $late {
    puts $line
}
foreach corner {slow fast} {
    lassign [dict get $worst $corner] skew launch capture chain position
    if {$launch eq ""} {
        puts "scan hops $corner: no hop measured"
        continue
    }
    puts [format "scan hops %s: %d captured over %.1f ps later than launched, worst %.1f ps from %s to %s (chain %d, position %d)" \
        $corner [dict get $over $corner] $limit $skew $launch $capture $chain $position]
}
if {!$hops} {
    lappend problems "no hop was measured"
}
foreach problem $problems {
    puts "SCAN HOP ERROR $problem"
}

set late_count [expr {max([dict get $over slow], [dict get $over fast])}]
if {[llength $problems] || $late_count} {
    puts "FAIL scan hops of $database: [dict get $over slow] late at SS, [dict get $over fast] late at FF, [llength $problems] chain problems"
    exit 1
}
puts "PASS scan hops of $database: no hop captured over $limit ps later at SS or FF"
