# Chains run by clock domain and by location: 23 chains of clk flops and one
# of reg_clk flops, at most 400 each. A chain goes south down one half of its
# strip and back north up the other, so both ends are near the scan pins.
set max_chain 400
set core_chains 23

# Clock root of a flop: through clock gates and buffers back to a port.
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Spare flops (spare_*) have a tied clock and join no chain.
set domains {clk {} reg_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
        error "scan: [$inst getName] is clocked from '$root', not from clk or reg_clk"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $inst $x $y]
}

set clk_flops [dict get $domains clk]
set reg_flops [dict get $domains reg_clk]
if {[llength $clk_flops] > $core_chains * $max_chain || [llength $reg_flops] > $max_chain} {
    error "scan: [llength $clk_flops] clk and [llength $reg_flops] reg_clk flops exceed 24 chains of $max_chain"
}

# Strips of equal count from west to east, one strip per chain.
proc serpentine {flops chains} {
    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set strip [lrange $flops $first $last]
        set half [expr {[llength $strip] / 2}]
        set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
        lappend result [concat $down $up]
    }
    return $result
}

set chains [concat [serpentine $clk_flops $core_chains] [serpentine $reg_flops 1]]

# A chain must not end on a synchronizer's first stage (ren_sync's meta),
# whose output may feed only the second stage.
proc first_stage {inst} {
    return [string match *.meta* [$inst getName]]
}

set chain_index 0
set longest 0
foreach chain $chains {
    set insts {}
    foreach flop $chain {
        lappend insts [lindex $flop 0]
    }
    set last [expr {[llength $insts] - 1}]
    for {set position $last} {$position >= 0 && [first_stage [lindex $insts $position]]} {incr position -1} {}
    if {$position < 0} {
        error "scan: chain $chain_index holds only synchronizer first stages"
    }
    if {$position != $last} {
        set moved [lindex $insts $position]
        set insts [lreplace $insts $position $position]
        lappend insts $moved
    }

    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    set previous [$scan_in getNet]
    foreach inst $insts {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }

    # scan_out is tied low in the RTL until it is stitched
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    $scan_out connect $previous

    set longest [expr {max($longest, [llength $insts])}]
    incr chain_index
}
puts "scan: [llength $clk_flops] clk and [llength $reg_flops] reg_clk flops in $chain_index chains, longest $longest"
