source flow/load_corners.tcl
source flow/reports.tcl

read_db $results/3_place.odb
source flow/design.tcl

# CLOCK WIRES
# The tree runs mostly on M5 (19 ohm/um). The platform's clock estimate of
# 51 ohm/um would make the tree builder buffer far more than it needs.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the thirteen macros on a tree of their own,
# clocked well ahead of the registers. Their clock pins leave clk for the
# build and are hung on the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            if {[[$iterm getNet] getName] ne "clk"} {
                error "cts: [$inst getName] is clocked from [[$iterm getNet] getName], not from clk"
            }
            lappend macro_clock_pins $iterm
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off clk"

# CLOCK TREE
# BUFx12 in LVT throughout, as the specification asks for LVT clock cells.
# The builder puts the 69 clock gates on a tree of their own and balances it
# against the register tree with delay buffers, which keeps the gated banks
# within about 65 ps of the ungated port banks.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets

# MACROS ON THE REGISTER TREE
# Each macro gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest leaf buffer, so that it sits at the depth of the
# register leaves. Hung straight on a leaf, seven snapshot macros shared one
# net and were clocked 176 ps after its buffer, which broke hold at their
# data pins by 139 ps.
set dbu [$block getDbUnitsPerMicron]
set leaves {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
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

set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_nets {}
foreach iterm $macro_clock_pins {
    set inst [$iterm getInst]
    if {![dict exists $macro_nets [$inst getName]]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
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

        # The buffer goes 2 um outside the macro on its pin side, and
        # detailed placement moves it into the nearest row.
        set macro_box [$inst getBBox]
        set side [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
        set edge [expr {$side < 0 ? [$macro_box xMin] - 2 * $dbu - [$macro_buffer getWidth] : [$macro_box xMax] + 2 * $dbu}]
        set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]
        set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
        set net [odb::dbNet_create $block clknet_macro_$name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $buffer setLocation $edge [expr {$y - [$macro_buffer getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        dict set macro_nets [$inst getName] $net
        puts [format "cts: %s on %s through its own buffer, %.1f um from the leaf" [$inst getName] [$parent getName] \
            [expr {$best_distance / double($dbu)}]]
    }
    $iterm connect [dict get $macro_nets [$inst getName]]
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
# session. Hold gets 10 ps of margin, because routing and the signoff's own
# extraction move it by a few ps at the fast corner.
repair_timing -setup_margin 0 -hold_margin 10 -verbose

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
