set database $::env(SCAN_DATABASE)
set out $::env(SCAN_DIR)
set chain_count 24
set max_chain 400
read_db $database
set block [ord::get_db_block]

# NETLIST
# Taps, fillers and decaps have no signal pins and no model, so they are
# left out of the netlist.
set physical {}
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $masters $name] || $name in $physical} {
        continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
        }
    }
    if {$signal} {
        dict set masters $name 1
    } else {
        lappend physical $name
    }
}
write_verilog -remove_cells $physical $out/renamer.v
set file [open $out/masters.txt w]
puts $file [join [lsort [dict keys $masters]] \n]
close $file

# CHAIN TRAVERSAL
# Buffers pass a chain unchanged and inverters flip it. Anything else
# between two members is a fault.
proc stage_inversion {master} {
    if {[regexp {^(BUF|HB)} $master]} {
        return 0
    }
    if {[regexp {^(INV|CKINV)} $master]} {
        return 1
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Scan inputs and scan_out ports reached from a net, each with the number of
# inverters on the way.
proc chain_loads {net inversions depth} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend loads [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend loads [list flop $inst $inversions]
            }
            continue
        }
        set inversion [stage_inversion $master]
        if {$inversion eq "" || $depth == 0} {
            continue
        }
        set next [output_net $inst]
        if {$next ne "NULL"} {
            lappend loads {*}[chain_loads $next [expr {$inversions + $inversion}] [expr {$depth - 1}]]
        }
    }
    return $loads
}

# Clock port behind clock gates and buffers, with the inversions on the way.
proc clock_root {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inversion [stage_inversion $master]
        if {$inversion eq ""} {
            break
        }
        incr inversions $inversion
        set net [[$inst findITerm A] getNet]
    }
    return [list "" 0]
}

# Spare flops (spare_*) have tied inputs and belong to no chain.
proc chain_flop {inst} {
    return [expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[chain_flop $inst]} {
        incr scan_flops
    }
}

set problems {}
set chain_of {}
set chain_file [open $out/chains.txt w]
set flop_file [open $out/chain_flops.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend problems "chain $chain: scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set net [$scan_in getNet]
    set inverters 0
    set members {}
    set complete 0
    while {[llength $members] <= $max_chain} {
        set loads [chain_loads $net 0 8]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        set after "after [llength $members] flops"
        if {[llength $flops] > 1} {
            lappend problems "chain $chain: forks $after into [join [lmap load $flops {[[lindex $load 1] getName]}] {, }]"
            break
        }
        if {[llength $flops] == 1} {
            if {[llength $ports] > 0} {
                lappend problems "chain $chain: [lindex $ports 0 1] taps the chain $after"
                break
            }
            lassign [lindex $flops 0] kind inst inversions
            set name [$inst getName]
            if {[dict exists $chain_of $name]} {
                lappend problems "chain $chain: $name $after is already on chain [dict get $chain_of $name]"
                break
            }
            dict set chain_of $name $chain
            lappend members $inst
            incr inverters $inversions
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend problems "chain $chain: QN of $name is unconnected"
                break
            }
            continue
        }
        if {[llength $ports] == 1 && [lindex $ports 0 1] eq "scan_out\[$chain\]"} {
            incr inverters [lindex $ports 0 2]
            set complete 1
        } elseif {[llength $ports] == 0} {
            lappend problems "chain $chain: ends $after at net [$net getName] without reaching scan_out\[$chain\]"
        } else {
            lappend problems "chain $chain: reaches [join [lmap port $ports {lindex $port 1}] {, }] $after"
        }
        break
    }
    set length [llength $members]
    if {!$complete} {
        if {$length > $max_chain} {
            lappend problems "chain $chain: longer than $max_chain flops"
        }
        continue
    }
    if {$length == 0} {
        lappend problems "chain $chain: holds no flop"
        continue
    }

    # One clock per chain, never inverted
    set expected [expr {$chain == $chain_count - 1 ? "reg_clk" : "clk"}]
    set wrong_clock 0
    foreach inst $members {
        lassign [clock_root [[$inst findITerm CLK] getNet]] root inversions
        if {$root ne $expected || $inversions % 2} {
            incr wrong_clock
            if {$wrong_clock <= 3} {
                lappend problems "chain $chain: [$inst getName] is clocked from '$root' with $inversions inversions, expected $expected"
            }
        }
    }

    puts $chain_file "$chain $expected $length $inverters"
    set position 0
    foreach inst $members {
        puts $flop_file "$chain $position [$inst getName]"
        incr position
    }
}
close $chain_file
close $flop_file

# EVERY SCAN FLOP ON ONE CHAIN
set chained [dict size $chain_of]
if {$chained != $scan_flops} {
    set missing {}
    foreach inst [$block getInsts] {
        if {[chain_flop $inst] && ![dict exists $chain_of [$inst getName]]} {
            lappend missing [$inst getName]
        }
    }
    lappend problems "$chained of $scan_flops scan flops are on a chain, missing [join [lrange $missing 0 4] {, }]"
}

foreach problem $problems {
    puts "SCAN CHAIN ERROR $problem"
}
puts "scan chains: $chained of $scan_flops scan flops traced, [llength $problems] problems"
if {[llength $problems] > 0} {
    exit 1
}
