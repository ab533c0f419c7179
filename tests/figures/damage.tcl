set damage $::env(DAMAGE)
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set database [ord::get_db]

# CHAIN WALK OF THE SHIFT SIMULATION
set file [open tests/scan/chains.tcl]
set text [read $file]
close $file
set command ""
foreach line [split $text "\n"] {
    append command $line "\n"
    if {[info complete $command]} {
        if {[regexp {^\s*proc\s+(\S+)} $command -> name] && $name in {stage_inversion output_net chain_loads}} {
            eval $command
        }
        set command ""
    }
}

proc chain_flops {block chain count} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {[llength $flops] < $count} {
        set loads [lsearch -all -inline -index 0 [chain_loads $net 0 8] flop]
        if {[llength $loads] != 1} {
            error "damage: chain $chain does not start with $count flops"
        }
        set inst [lindex $loads 0 1]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    return $flops
}

proc leaf_driver {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc plain {inst} {
    return [string map {\\ {}} [$inst getName]]
}

switch $damage {
    late {
        # LATE CAPTURE LEAF
        # The first hop of chain 0 that enters another leaf gets its capture
        # leaf driven by the kit's slowest delay cell, so that the capture
        # clock moves by tens of ps while the nets and the SPEF stay as they
        # are.
        set flops [chain_flops $block 0 60]
        set found ""
        for {set position 1} {$position < [llength $flops] && $found eq ""} {incr position} {
            set launch [lindex $flops [expr {$position - 1}]]
            set capture [lindex $flops $position]
            set leaf [leaf_driver $capture]
            if {$leaf ne "" && $leaf ne [leaf_driver $launch] && [string match BUF* [[$leaf getMaster] getName]]} {
                set found $position
            }
        }
        if {$found eq ""} {
            error "damage: no leaf change in the first 60 hops of chain 0"
        }
        $leaf swapMaster [$database findMaster HB1xp67_ASAP7_75t_L]
        puts "damage: late hop chain 0 position $found: [plain $launch] to [plain $capture] on leaf [$leaf getName]"

        # SPARE SCAN FLOP
        # A spare scan flop with every input tied, as the spare cells of the
        # next release will be placed.
        set tie [odb::dbInst_create $block [$database findMaster TIELOx1_ASAP7_75t_R] spare_tie_0]
        set tied [odb::dbNet_create $block spare_tie_0_low]
        [$tie findITerm L] connect $tied
        set spare [odb::dbInst_create $block [$capture getMaster] spare_scan_flop_0]
        foreach pin {D SI SE CLK} {
            [$spare findITerm $pin] connect $tied
        }
        foreach inst [list $tie $spare] {
            $inst setLocation {*}[$capture getLocation]
            $inst setPlacementStatus PLACED
        }
        puts "damage: spare scan flop [$spare getName] added"
    }
    broken {
        # CHAIN BROKEN AFTER NINE FLOPS
        set flops [chain_flops $block 5 10]
        set inst [lindex $flops 9]
        [$inst findITerm SI] disconnect
        puts "damage: SI of [plain $inst] taken off chain 5 after 9 flops"
    }
    default {
        error "damage: unknown damage $damage"
    }
}

write_db $::env(DAMAGED_DB)
