set max_chain 400
set core_chains 23

# CLOCK ARRIVALS
# Arrivals at both corners order the chains, because gated and ungated
# branches scale differently between them. The SDC is read again after this
# script, which sets the clocks once more.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
        set name [string map {\\ {}} [sta::get_full_name [$pin instance]]]
        dict set arrivals $name [list $clock [expr {[dict get $corners fast] * 1e12}] [expr {[dict get $corners slow] * 1e12}]]
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# SCAN FLOPS BY CLOCK LEAF
# Spare flops (spare_*) have a tied clock and join no chain.
set domains {clk {} reg_clk {}}
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $arrivals $name]} {
        error "scan: $name has no clock arrival"
    }
    lassign [dict get $arrivals $name] clock arrival slow_arrival
    if {![dict exists $domains $clock]} {
        error "scan: $name is clocked by $clock, not by clk or reg_clk"
    }
    set leaf [net_driver [[$inst findITerm CLK] getNet]]
    if {$leaf eq ""} {
        error "scan: the clock net of $name has no driver"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend domains $clock [list $inst $x $y $arrival [$leaf getName] $slow_arrival]
    incr flop_count
}
set clk_flops [dict get $domains clk]
set reg_flops [dict get $domains reg_clk]
if {[llength $clk_flops] > $core_chains * $max_chain || [llength $reg_flops] > $max_chain || ![llength $reg_flops]} {
    error "scan: [llength $clk_flops] clk and [llength $reg_flops] reg_clk flops do not fit 24 chains of $max_chain"
}

# PORT ENDS
# Placement put a buffer on every scan port. The first SI goes back on the
# scan_in buffer's output and the last QN on the scan_out buffer's input.
set heads {}
set tails {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
        error "scan: scan_in\[$chain\] or scan_out\[$chain\] is missing or unconnected"
    }
    set head [$scan_in getNet]
    set loads {}
    foreach iterm [$head getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {
        set head [[[lindex $loads 0] findITerm Y] getNet]
    }
    dict set heads $chain $head
    set driver [net_driver [$scan_out getNet]]
    if {$driver ne "" && [is_buffer $driver]} {
        dict set tails $chain [$driver findITerm A]
    } else {
        dict set tails $chain $scan_out
    }
}

# Leaf changes, late captures at each corner and hop length
proc hop_summary {chains} {
    set leaf_changes 0
    set later {0 0}
    set worst {0.0 0.0}
    set length 0.0
    foreach chain $chains {
        for {set position 1} {$position < [llength $chain]} {incr position} {
            set launch [lindex $chain [expr {$position - 1}]]
            set capture [lindex $chain $position]
            if {[lindex $launch 4] ne [lindex $capture 4]} {
                incr leaf_changes
            }
            foreach index {3 5} corner {0 1} {
                set late [expr {[lindex $capture $index] - [lindex $launch $index]}]
                if {$late > 5.0} {
                    lset later $corner [expr {[lindex $later $corner] + 1}]
                }
                lset worst $corner [expr {max([lindex $worst $corner], $late)}]
            }
            set length [expr {$length + abs([lindex $capture 1] - [lindex $launch 1]) + abs([lindex $capture 2] - [lindex $launch 2])}]
        }
    }
    return [list $leaf_changes {*}$later {*}$worst $length]
}

# CHAINS ON ENTRY
set flop_data {}
foreach flop [concat $clk_flops $reg_flops] {
    dict set flop_data [lindex $flop 0] $flop
}
set old_chains {}
dict for {chain head} $heads {
    set members {}
    set net $head
    while {$net ne "NULL" && [llength $members] <= $max_chain} {
        set pending [list $net]
        set next ""
        while {[llength $pending] && $next eq ""} {
            set pending [lassign $pending candidate]
            foreach iterm [$candidate getITerms] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $flop_data $inst]} {
                    set next $inst
                } elseif {[$iterm isInputSignal] && [is_buffer $inst]} {
                    lappend pending [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} {
            break
        }
        lappend members [dict get $flop_data $next]
        set net [[$next findITerm QN] getNet]
    }
    lappend old_chains $members
}
set old_count [tcl::mathop::+ {*}[lmap chain $old_chains {llength $chain}]]
if {$old_count != $flop_count} {
    error "scan: the chains on entry hold $old_count of $flop_count scan flops"
}
set dbu [$block getDbUnitsPerMicron]
lassign [hop_summary $old_chains] leaf_changes later_fast later_slow worst_fast worst_slow length
puts [format "scan: on entry %d leaf changes, %d and %d hops captured over 5 ps later at FF and SS, worst %.1f and %.1f ps, %.0f um of hops" \
    $leaf_changes $later_fast $later_slow $worst_fast $worst_slow [expr {$length / $dbu}]]

# NEW ORDER
# Leaf groups are sorted west to east by their mean x and cut into chains of
# equal count, so a group at a cut is shared by two chains. Within a chain the
# flops run from the latest clock arrival at SS to the earliest in bins of
# 2 ps, and the flops of a bin follow a nearest-neighbour path. A shift hop
# then never captures more than 2 ps later than it launches at SS, and needs
# a hold buffer only where the derates on the unshared part of the tree
# outweigh the clock to QN delay. Gated and ungated branches scale
# differently between the corners, so no order suits both. Ordered by the
# mean of each leaf group at FF, 13 hops captured 5 to 13.6 ps later at FF;
# in 2 ps bins at FF, 2 and 45 hops were late at FF and SS, and in 2 ps bins
# at SS, 9 and 1 (run r18).
proc nearest_path {flops x y} {
    set path {}
    while {[llength $flops]} {
        set best 0
        set best_distance inf
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend path $flop
        lassign $flop - x y
    }
    return $path
}

# A chain must not end on a synchronizer's first stage, whose output may
# feed only the second stage.
proc first_stage {inst} {
    return [string match *.meta* [$inst getName]]
}

# Chain ends are port registers in capture, so their clock must lie near the
# mean arrival that the scan port budgets count from. Releases 1.1 and 1.2
# moved an ungated flop to each end. The last hop then ran from the chain's
# earliest flops, up to 40 ps ahead of the ungated tree, to that flop, in 21
# of 23 chains. Each end is now the chain's latest (first end) or earliest
# (last end) flop at SS within 30 ps of the mean at FF and 50 ps at SS, so
# that neither end hop captures late and the scan ports keep 12 ps of the
# 62.5 ps port skew limit. Bounds of 20 ps at both corners left 25 and 20
# late hops at FF and SS (run r18).
proc place_end {order end means} {
    lassign $means fast_mean slow_mean
    set best ""
    set index 0
    foreach flop $order {
        set arrival [lindex $flop 5]
        if {![first_stage [lindex $flop 0]] && abs([lindex $flop 3] - $fast_mean) <= 30.0 && abs($arrival - $slow_mean) <= 50.0} {
            if {$best eq "" || ($end eq "first" ? $arrival > [lindex $order $best 5] : $arrival < [lindex $order $best 5])} {
                set best $index
            }
        }
        incr index
    }
    if {$best eq ""} {
        error "scan: a chain of [llength $order] flops holds no flop near the mean arrival for its $end end"
    }
    set moved [lindex $order $best]
    set order [lreplace $order $best $best]
    return [expr {$end eq "first" ? [linsert $order 0 $moved] : [concat $order [list $moved]]}]
}

proc order_chains {flops chains start_x start_y} {
    set means [lmap index {3 5} {expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop $index}]] / [llength $flops]}}]
    set groups {}
    foreach flop $flops {
        dict lappend groups [lindex $flop 4] $flop
    }
    set sorted {}
    dict for {leaf members} $groups {
        set sum 0.0
        foreach flop $members {
            set sum [expr {$sum + [lindex $flop 1]}]
        }
        set mean_x [expr {$sum / [llength $members]}]
        lappend sorted {*}[lmap flop [lsort -integer -index 1 $members] {list $mean_x {*}$flop}]
    }
    set sorted [lmap entry [lsort -real -index 0 $sorted] {lrange $entry 1 end}]

    set count [llength $sorted]
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set bins {}
        foreach flop [lrange $sorted $first $last] {
            dict lappend bins [expr {int(floor([lindex $flop 5] / 2.0))}] $flop
        }
        set order {}
        set x $start_x
        set y $start_y
        foreach bin [lsort -integer -decreasing [dict keys $bins]] {
            set path [nearest_path [dict get $bins $bin] $x $y]
            lappend order {*}$path
            lassign [lindex $path end] - x y
        }

        set order [place_end $order first $means]
        set order [place_end $order last $means]
        lappend result $order
    }
    return $result
}

# Every chain starts from the mean position of the scan_in pins.
set scan_port_x 0
set scan_port_y 0
set port_count 0
for {set chain 0} {$chain <= $core_chains} {incr chain} {
    foreach pin [[$block findBTerm "scan_in\[$chain\]"] getBPins] {
        set box [$pin getBBox]
        set scan_port_x [expr {$scan_port_x + ([$box xMin] + [$box xMax]) / 2}]
        set scan_port_y [expr {$scan_port_y + ([$box yMin] + [$box yMax]) / 2}]
        incr port_count
    }
}
if {!$port_count} {
    error "scan: the scan_in ports have no pins"
}
set scan_port_x [expr {$scan_port_x / $port_count}]
set scan_port_y [expr {$scan_port_y / $port_count}]
set new_chains [concat [order_chains $clk_flops $core_chains $scan_port_x $scan_port_y] \
    [order_chains $reg_flops 1 $scan_port_x $scan_port_y]]

# OLD SCAN PATHS
# Every SI and scan_out end is taken off. Repair buffers left driving
# nothing are removed with their nets, and port buffers stay.
set touched {}
foreach flop [concat $clk_flops $reg_flops] {
    set si [[lindex $flop 0] findITerm SI]
    if {[$si getNet] ne "NULL"} {
        lappend touched [[$si getNet] getName]
        $si disconnect
    }
}
dict for {chain tail} $tails {
    set net [$tail getNet]
    if {$net ne "NULL"} {
        lappend touched [$net getName]
        $tail disconnect
    }
}

proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed_buffers 0
set removed_nets 0
while {[llength $touched]} {
    set touched [lassign $touched name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [has_loads $net]} {
        continue
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
        incr removed_nets
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer $driver]} {
        continue
    }
    set input [[$driver findITerm A] getNet]
    if {$input ne "NULL" && [llength [$input getBTerms]]} {
        continue
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed_buffers
    incr removed_nets
    if {$input ne "NULL"} {
        lappend touched [$input getName]
    }
}

# STITCH
set chain_index 0
set longest 0
foreach chain $new_chains {
    set previous [dict get $heads $chain_index]
    foreach flop $chain {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }
    [dict get $tails $chain_index] connect $previous
    set longest [expr {max($longest, [llength $chain])}]
    incr chain_index
}

lassign [hop_summary $new_chains] leaf_changes later_fast later_slow worst_fast worst_slow length
puts [format "scan: restitched with %d leaf changes, %d and %d hops captured over 5 ps later at FF and SS, worst %.1f and %.1f ps, %.0f um of hops" \
    $leaf_changes $later_fast $later_slow $worst_fast $worst_slow [expr {$length / $dbu}]]
puts "scan: $flop_count flops in $chain_index chains, longest $longest, $removed_buffers buffers and $removed_nets nets removed"
