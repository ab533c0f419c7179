source flow/load_corners.tcl
source flow/reports.tcl

read_db $results/3_place.odb
source flow/design.tcl

# CLOCK WIRES
# The tree runs mostly on M5 (19 ohm/um). The platform's clock estimate of
# 51 ohm/um would make the tree builder buffer far more than it needs.
set_wire_rc -clock -layer M5

# MACRO CLOCK GATES
# Every macro clock pin is driven by a clock gate of its own. The tree
# builder would put those gates on a tree of their own, clocked well ahead of
# the registers, so their clock inputs leave clk for the build and are hung
# on the register tree afterwards.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
            continue
        }
        set gate ""
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} {
                set gate [$load getInst]
            }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "cts: [$inst getName] [[$iterm getMTerm] getName] is not driven by a clock gate"
        }
        set gate_clock [$gate findITerm CLK]
        if {[[$gate_clock getNet] getName] ne "clk"} {
            error "cts: [$gate getName] is clocked from [[$gate_clock getNet] getName], not from clk"
        }
        lappend macro_gates [list $gate $iterm]
        $gate_clock disconnect
    }
}
puts "cts: [llength $macro_gates] macro clock gates taken off clk"

# CLOCK TREE
# LVT buffers, as the specification asks for LVT clock cells. The builder
# puts the 189 register clock gates on a tree of their own and balances it
# against the register tree with delay buffers. With BUFx12 alone it took
# 8,253 hold buffers after it and 5.03 mW on the workload. With the smaller
# buffers as well it took 6,865 and 4.94 mW, and the port registers stayed
# within 30 ps of the mean arrival (run r13). Its dummy loads, which only
# even out the leaves' load, drew another 0.29 mW and are left out.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -dont_use_dummy_load \
    -sink_clustering_enable -repair_clock_nets

# SMALL GATED TREES
# The tree builder gives every register gate a root buffer and two leaf
# buffers, also where the gate clocks only 8 to 16 flops (180 gates in run
# r18). Up to 16 flops, the leaf buffers are removed and the flops hang on
# the root buffer. In r18's trial that removed 360 BUFx12 and took 78 um2
# off the tree stage, for 76 more hold buffers and the same setup slack.
set flattened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gate_net [[$inst findITerm GCLK] getNet]
    if {$gate_net eq "NULL"} {
        continue
    }
    set loads [lmap iterm [$gate_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match clkbuf* [[[lindex $loads 0] getInst] getName]]} {
        continue
    }
    set root_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    set leaf_buffers {}
    set sinks {}
    set plain 1
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set leaf [$iterm getInst]
        if {![string match clkbuf* [$leaf getName]]} {
            set plain 0
            break
        }
        lappend leaf_buffers $leaf
        foreach sink [[[$leaf findITerm Y] getNet] getITerms] {
            if {[$sink isInputSignal]} {
                if {![is_register [$sink getInst]]} {
                    set plain 0
                }
                lappend sinks $sink
            }
        }
    }
    if {!$plain || [llength $sinks] > 16 || ![llength $leaf_buffers]} {
        continue
    }
    foreach sink $sinks {
        $sink disconnect
        $sink connect $root_net
    }
    foreach leaf $leaf_buffers {
        set leaf_net [[$leaf findITerm Y] getNet]
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
    }
    incr flattened [llength $leaf_buffers]
}
puts "cts: $flattened leaf buffers removed below small register gates"

# REGISTER TREE DELAY
# The builder delays the ungated register tree by a chain of buffers to
# balance it against the gated branches, and the leaf buffers removed above
# make those branches earlier still. In run r18 the ungated port registers
# were then clocked 14.9 ps after the mean arrival at FF that their input
# delays count from, and 1,657 of 2,718 hold buffers at global route stood
# behind input ports. The chain is shortened from its lower end until the
# port registers of the ungated tree are clocked no later than the mean at
# FF. In r18's trial that took two buffers and left 1,209 hold buffers after
# the tree stage's repair, against 2,500.
proc ungated_registers {block} {
    set found {}
    set pending [list [[$block findBTerm clk] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[is_register $inst]} {
                dict set found [string map {\\ {}} [$inst getName]] 1
            }
        }
    }
    return $found
}

proc port_register_lateness {block} {
    estimate_parasitics -placement
    set ungated [ungated_registers $block]
    set ports {}
    foreach name [port_registers $block] {
        if {[dict exists $ungated $name]} {
            dict set ports $name 1
        }
    }
    set sum 0.0
    set count 0
    set port_sum 0.0
    set port_count 0
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set time [expr {[dict get $corners fast] * 1e12}]
        set sum [expr {$sum + $time}]
        incr count
        if {[dict exists $ports [string map {\\ {}} [sta::get_full_name [$pin instance]]]]} {
            set port_sum [expr {$port_sum + $time}]
            incr port_count
        }
    }
    return [expr {$port_sum / $port_count - $sum / $count}]
}

set ::clock_tree_built 1
read_sdc flow/renamer.sdc
set_propagated_clock [all_clocks]
set tree_root ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set tree_root [$iterm getInst]
    }
}
set trimmed 0
for {set round 0} {$round < 6} {incr round} {
    set lateness [port_register_lateness $block]
    puts [format "cts: ungated port registers %.1f ps after the mean at the fast corner" $lateness]
    if {$lateness <= 0.0} {
        break
    }
    # The lowest delay buffer of the chain drives the ungated tree's root.
    set lowest ""
    foreach inst [$block getInsts] {
        if {[string match delaybuf_* [$inst getName]]} {
            set output [[$inst findITerm Y] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal] && [string match clkbuf_regs_* [[$iterm getInst] getName]]} {
                    set lowest $inst
                }
            }
        }
    }
    if {$lowest eq ""} {
        puts "cts: no delay buffer left above the register tree"
        break
    }
    set input [[$lowest findITerm A] getNet]
    set output [[$lowest findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $lowest
    odb::dbNet_destroy $output
    incr trimmed
}
puts "cts: $trimmed delay buffers removed above the register tree"

# MACRO GATES ON THE TREE
# Each free-list register file's gate gets a buffer of its own beside it, fed
# from the net that feeds the nearest leaf buffer, so that it sits at the
# depth of the register leaves. Hung straight on a leaf, seven snapshot macros
# shared one net and were clocked 176 ps after its buffer, which broke hold at
# their data pins by 139 ps. Hung on that net without the buffer, a gate 60 um
# away saw a clock slew of 158 ps.
set dbu [$block getDbUnitsPerMicron]
set leaves {}
set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend tree_nets $net
    set clocks_registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            # The tree builder's dummy loads are buffers with no output net.
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        } elseif {[is_register $inst]} {
            set clocks_registers 1
        }
    }
    if {$clocks_registers} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                lappend leaves [list [[$driver findITerm A] getNet] {*}[$driver getLocation]]
            }
        }
    }
}

# SNAPSHOT MACRO SPINES
# At the leaf depth the snapshot macros were clocked 91 ps after the flops
# that launch their write data (run r18 trial), and 2,583 of 4,884 hold
# buffers stood on their 308 data pins, which need 50 ps of hold. Their write
# data and gate enables had 356 and 283 ps of setup slack at SS, so they are
# clocked early instead, from two spines, one for each half of the macro rows.
# Each spine buffer is fed from the ungated tree net nearest to it whose
# arrival at FF lies within 20 ps before the register mean less 80 ps and the
# 75 ps of spine, buffer, gate and pin below it. With no lower bound, one
# spine took a net 38 ps earlier than the other (run r18). The register
# files keep the leaf depth, because their write data have only 129 ps of
# setup slack.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/renamer.sdc
lassign [::clock_arrival::measure clk] - - clock_means
set spine_target [expr {[dict get $clock_means fast] * 1e12 - 80.0 - 75.0}]
set taps {}
foreach net $tree_nets {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set pin [sta::find_pin [$driver getName]/Y]
        if {$pin eq "NULL" || $pin eq ""} {
            error "cts: no timing pin for [$driver getName]/Y"
        }
        set arrival [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk fast] * 1e12}]
        if {$arrival <= $spine_target && $arrival >= $spine_target - 20.0} {
            lappend taps [list $net {*}[$driver getLocation] $arrival]
        }
    }
}
if {![llength $taps]} {
    error "cts: no tree net arrives within 20 ps before [format %.1f $spine_target] ps at the fast corner for the snapshot spines"
}
puts [format "cts: %d tree nets arrive within 20 ps before %.1f ps at the fast corner" [llength $taps] $spine_target]

set snapshot_gates {}
foreach entry $macro_gates {
    if {[[[[lindex $entry 1] getInst] getMaster] getName] eq "fakeram7_64x28"} {
        lappend snapshot_gates $entry
    }
}
set snapshot_gates [lsort -command {apply {{a b} {
    expr {[lindex [[[lindex $a 1] getInst] getLocation] 0] - [lindex [[[lindex $b 1] getInst] getLocation] 0]}
}}} $snapshot_gates]
set west_count [expr {([llength $snapshot_gates] + 1) / 2}]
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set spines {}
foreach half {west east} {
    if {$half eq "west"} {
        set members [lrange $snapshot_gates 0 [expr {$west_count - 1}]]
    } else {
        set members [lrange $snapshot_gates $west_count end]
    }
    set sum_x 0
    set sum_y 0
    foreach entry $members {
        set box [[lindex $entry 1] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set tap ""
    set best_distance inf
    foreach candidate $taps {
        lassign $candidate net tap_x tap_y arrival
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance < $best_distance} {
            set tap $candidate
            set best_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_spine_$half]
    set net [odb::dbNet_create $block clknet_macro_spine_$half]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $tap 0]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach entry $members {
        dict set spines [[lindex $entry 0] getName] $net
    }
    puts [format "cts: %s snapshot spine of %d macros on %s (%.1f ps at the fast corner), %.1f um away" $half \
        [llength $members] [[lindex $tap 0] getName] [lindex $tap 3] [expr {$best_distance / double($dbu)}]]
}

foreach entry $macro_gates {
    lassign $entry gate iterm
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[dict exists $spines [$gate getName]]} {
        set parent [dict get $spines [$gate getName]]
        set best_distance 0
    } else {
        set parent ""
        set best_distance inf
        foreach leaf $leaves {
            lassign $leaf net leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set parent $net
                set best_distance $distance
            }
        }
    }

    # The macro's clock pin takes 25 fF. ICGx1 drove it with 310 ps of slew
    # at SS and ICGx4 with 63 ps, so each macro gate is an ICGx8DC, which
    # stays under the registers' worst clock slew (run r14).
    $gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]

    # The gate goes 2 um outside the macro on its pin side and the buffer
    # beyond it. Detailed placement moves both into the nearest row.
    set macro_box [$inst getBBox]
    set side [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
    set gate_width [[$gate getMaster] getWidth]
    set buffer_width [$macro_buffer getWidth]
    if {$side < 0} {
        set gate_x [expr {[$macro_box xMin] - 2 * $dbu - $gate_width}]
        set buffer_x [expr {$gate_x - $buffer_width}]
    } else {
        set gate_x [expr {[$macro_box xMax] + 2 * $dbu}]
        set buffer_x [expr {$gate_x + $gate_width}]
    }
    set row_y [expr {$y - [[$gate getMaster] getHeight] / 2}]
    set name [string map {\\ {} [ _ ] _ . _} [$gate getName]]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    [$gate findITerm CLK] connect $net
    $buffer setLocation $buffer_x $row_y
    $buffer setPlacementStatus PLACED
    $gate setLocation $gate_x $row_y
    $gate setPlacementStatus PLACED
    [$iterm getNet] setSigType CLOCK
    puts [format "cts: %s %s on %s through %s, %.1f um from the leaf" [$inst getName] [[$iterm getMTerm] getName] \
        [$parent getName] [$gate getName] [expr {$best_distance / double($dbu)}]]
}
global_connect
detailed_placement

# SCAN CHAINS ON THE TREE
# The chains are stitched again by clock leaf, from the latest-clocked leaf
# to the earliest, so that few scan-in hops need hold buffers.
source flow/scan_restitch.tcl

# CONSTRAINTS ON THE TREE
# The port budgets count from the mean arrival at the registers, so the SDC
# is read again once the tree is built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/renamer.sdc
estimate_parasitics -placement
report_port_skew $block
report_clock_skew

# SLEW REPAIR
# The same 20% margin as in placement, for the nets that the tree and the
# macro clock buffers moved.
repair_design -slew_margin 20 -cap_margin 20

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at the fast one in the same
# session. Hold gets 5 ps of margin. With 10 ps in release 1.1, the repaired
# paths gained a median 24 ps of hold slack once extracted, and 1,738 of its
# 5,421 hold buffers were beyond what a 5 ps margin needs. The ECO stage
# repairs hold again on extracted wires with its own 5 ps margin.
repair_timing -setup_margin 0 -hold_margin 5 -verbose

# The repair buffers join the supply nets here, as in placement.
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $results/4_cts.odb

# REPORTS
utl::redirectFileBegin $reports/4_cts_setup.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1
utl::redirectFileEnd

utl::redirectFileBegin $reports/4_cts_hold.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1
utl::redirectFileEnd

utl::redirectFileBegin $reports/4_cts_skew.rpt
report_port_skew $block
report_clock_skew
utl::redirectFileEnd

utl::redirectFileBegin $reports/4_cts_flush_refill.rpt
report_flush_refill
utl::redirectFileEnd

report_port_skew $block
report_summary cts
