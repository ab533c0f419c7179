source flow/load_corners.tcl
source flow/reports.tcl

set eco_dir $::env(ECO_DIR)
read_db $results/6_final.odb
set ::clock_tree_built 1
source flow/design.tcl
set database [ord::get_db]
set start_seconds [clock seconds]
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final.spef
}
source $eco_dir/cones.tcl

# NAMES AND PLACES
proc plain {name} {
    return [string map {"\\" ""} $name]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        dict set registers [lindex [split [plain [$inst getName]] "$"] 0] $inst
    }
}

# Reports print names without the database's escapes.
proc db_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the database"
    }
    return $inst
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "eco: no register $name in the database"
    }
    return [dict get $registers $name]
}

# Every net whose pins change is rerouted, and only those. An old net that
# passes through a change and ends with the pins it had keeps its wires.
set touched {}
set start_pins {}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

proc pin_names {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    return [lsort $names]
}

proc remember {net} {
    global start_pins start_nets
    set name [$net getName]
    if {[dict exists $start_nets $name] && ![dict exists $start_pins $name]} {
        dict set start_pins $name [pin_names $net]
    }
}

proc attach {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        remember $old
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    remember $net
    $iterm connect $net
    dict set touched [$net getName] 1
}

proc changed_nets {} {
    global touched start_pins block
    set nets {}
    dict for {name flag} $touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [pin_names $net]} {
            lappend nets $net
        }
    }
    return $nets
}

# START
report_summary "eco start"
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# CROSSING MARGIN OF RELEASE 1.1
# The crossing from cross_address into hold_word is judged at placement on
# estimated wires, against its own figure for release 1.1 on the same
# estimate.
#
# After report_summary the search finds no path here until its arrivals are
# recomputed, so they are recomputed first.
proc crossing_slack {} {
    sta::arrivals_invalid
    for {set attempt 0} {$attempt < 2} {incr attempt} {
        utl::redirectStringBegin
        report_checks -path_delay max -scenes slow -through [get_pins -hierarchical u_reg_port.hold_word*/D] \
            -from [get_clocks reg_clk] -format end -group_path_count 1
        set text [utl::redirectStringEnd]
        if {[regexp {(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $text -> slack]} {
            return $slack
        }
        sta::arrivals_invalid
    }
    puts $text
    error "eco: no crossing path into hold_word"
}
puts "eco: crossing slack of release 1.1 extracted [crossing_slack] ps"
estimate_parasitics -placement
set base_crossing [crossing_slack]
report_summary "eco start estimated"
puts "eco: crossing slack of release 1.1 on estimated wires $base_crossing ps"

# The fillers are taken out for the new cells. Their masters, places and
# orientations are kept by name, to count at the end how many the new fill
# puts back as they were.
set fillers {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        dict set fillers [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
global_route -start_incremental

# CELLS AND NETS OF THE CONES
set new_insts {}
foreach entry $eco_nets {
    if {[$block findNet $entry] ne "NULL"} {
        error "eco: net $entry already exists"
    }
    odb::dbNet_create $block $entry
}
foreach entry $eco_cells {
    lassign $entry name master_name
    if {[$block findInst $name] ne "NULL"} {
        error "eco: cell $name already exists"
    }
    set master [$database findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    dict set new_insts $name [odb::dbInst_create $block $master $name]
}

# Ends in the old logic are first joined at their root net, and moved to the
# nearest buffered copy once the new cells have places.
set ends {}
foreach entry $eco_pins {
    lassign $entry name pin kind reference end_pin
    set iterm [[dict get $new_insts $name] findITerm $pin]
    switch $kind {
        net {
            set net [$block findNet $reference]
        }
        register {
            set net [[[register $reference] findITerm $end_pin] getNet]
            lappend ends [list $iterm $kind $reference]
        }
        port {
            set net [[$block findBTerm $reference] getNet]
            lappend ends [list $iterm $kind $reference]
        }
        output {
            # The signal is taken ahead of the port's output buffers.
            set net [[$block findBTerm $reference] getNet]
            while {1} {
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
                if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
                    break
                }
                set net [[$driver findITerm A] getNet]
            }
            lappend ends [list $iterm $kind $reference]
        }
        default {
            error "eco: end $kind of $name/$pin is not handled"
        }
    }
    attach $iterm $net
}

# JOIN AT THE HOLDING REGISTER
# Each bit of the holding register takes the flush counters' select through
# the fast input of an AO21 next to its D pin: hold_load and flush_word load
# it, and the release 1.1 select keeps its own path.
set hold_load [$block findNet u_reg_port.hold_load]
if {$hold_load eq "NULL"} {
    error "eco: the cones bring no hold_load net"
}
set join_insts {}
for {set bit 0} {$bit < 32} {incr bit} {
    set flop [register "u_reg_port.hold_word\[$bit\]"]
    set d_pin [$flop findITerm D]
    set old_d [$d_pin getNet]
    set join [odb::dbInst_create $block [$database findMaster AO21x2_ASAP7_75t_SL] eco_join_hold_word_$bit]
    set join_net [odb::dbNet_create $block eco_join_hold_word_${bit}_d]
    attach [$join findITerm A1] $hold_load
    attach [$join findITerm A2] [$block findNet "u_reg_port.flush_word\[$bit\]"]
    attach [$join findITerm B] $old_d
    attach [$join findITerm Y] $join_net
    attach $d_pin $join_net
    dict set new_insts [$join getName] $join
    dict set join_insts [$join getName] $flop
}

# FIRST PLACES
# Each new cell goes to the mean place of the pins that its nets reach,
# repeated until the places settle. Nets of more than 24 pins and port nets
# pull nothing, and the join cells sit on their flops.
set places {}
set anchor {0 0}
for {set bit 0} {$bit < 32} {incr bit} {
    set spot [center [register "u_reg_port.hold_word\[$bit\]"]]
    set anchor [list [expr {[lindex $anchor 0] + [lindex $spot 0] / 32}] [expr {[lindex $anchor 1] + [lindex $spot 1] / 32}]]
}
dict for {name inst} $new_insts {
    dict set places $name $anchor
}
dict for {name flop} $join_insts {
    dict set places $name [center $flop]
}
for {set round 0} {$round < 40} {incr round} {
    set next {}
    dict for {name inst} $new_insts {
        if {[dict exists $join_insts $name]} {
            dict set next $name [dict get $places $name]
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24
                    || [llength [$net getBTerms]]} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                set other_name [$other_inst getName]
                set spot [expr {[dict exists $places $other_name] ? [dict get $places $other_name] : [center $other_inst]}]
                set sum_x [expr {$sum_x + [lindex $spot 0]}]
                set sum_y [expr {$sum_y + [lindex $spot 1]}]
                incr count
            }
        }
        if {$count} {
            dict set next $name [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
        } else {
            dict set next $name [dict get $places $name]
        }
    }
    set places $next
}
# CLOCK BUFFERS UNDER THE NEW GATES
# Each new gate drives its flops through one BUFx8, at their centre, like the
# leaf buffers of the tree. Driven directly, the 24 flops of an upper count
# saw a 350 ps clock slew at SS on estimated wires.
dict for {name inst} [dict filter $new_insts script {name inst} {string match ICG* [[$inst getMaster] getName]}] {
    set gated [[$inst findITerm GCLK] getNet]
    set sinks [lsearch -all -inline -not -exact [$gated getITerms] [$inst findITerm GCLK]]
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [dict get $places [[$sink getInst] getName]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set buffer_name eco_clkbuf_[string map {. _ \[ _ \] _} $name]
    set buffer [odb::dbInst_create $block [$database findMaster BUFx8_ASAP7_75t_L] $buffer_name]
    set leaf [odb::dbNet_create $block ${buffer_name}_net]
    foreach sink $sinks {
        attach $sink $leaf
    }
    attach [$buffer findITerm A] $gated
    attach [$buffer findITerm Y] $leaf
    dict set new_insts $buffer_name $buffer
    dict set places $buffer_name [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# LOAD ENABLE OF THE JOINS
# hold_load reaches the 32 joins through one BUFx4 for each half of the
# holding register, from west to east, to stay within the fanout limit of 24.
set joins_by_x [lsort -integer -index 1 [lmap name [dict keys $join_insts] {
    list $name [lindex [dict get $places $name] 0]
}]]
for {set half 0} {$half < 2} {incr half} {
    set name eco_hold_load_buf_$half
    set buffer [odb::dbInst_create $block [$database findMaster BUFx4_ASAP7_75t_L] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    attach [$buffer findITerm A] $hold_load
    attach [$buffer findITerm Y] $branch
    set sum_x 0
    set sum_y 0
    foreach entry [lrange $joins_by_x [expr {16 * $half}] [expr {16 * $half + 15}]] {
        set join_name [lindex $entry 0]
        attach [[dict get $new_insts $join_name] findITerm A1] $branch
        lassign [dict get $places $join_name] x y
        incr sum_x $x
        incr sum_y $y
    }
    dict set new_insts $name $buffer
    dict set places $name [list [expr {$sum_x / 16}] [expr {$sum_y / 16}]]
}

dict for {name inst} $new_insts {
    lassign [dict get $places $name] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# NEAREST COPIES OF THE ENDS
# A register or port that repair buffered is taken from the buffered copy
# nearest the new loads, through a BUFx2 of its own next to that copy's
# driver, so that an old net gains one short load and not the new wires.
# Copies that feed only scan inputs or enables are left out, since those are
# hold delay chains, and so are the new cells, whose buffers would otherwise
# count as copies and close a loop through the end's own buffer.
proc buffered_copies {net} {
    global new_insts
    set copies {}
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set functional 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[dict exists $new_insts [[$iterm getInst] getName]]} {
                continue
            }
            if {[regexp {^BUF} $master]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            } elseif {[[$iterm getMTerm] getName] ni {SI SE}} {
                set functional 1
            }
        }
        if {$functional && [llength [$current getBTerms]] == 0} {
            lappend copies $current
        }
    }
    return $copies
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [center [$iterm getInst]]
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
}

proc place_next_to {inst spot} {
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex $spot 0] - [$master getWidth] / 2}] [expr {[lindex $spot 1] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc nearest_net {nets spot} {
    set best ""
    foreach net $nets {
        set net_distance [distance $spot [driver_place $net]]
        if {$best eq "" || $net_distance < $best_distance} {
            set best $net
            set best_distance $net_distance
        }
    }
    return $best
}

# Copies that already drive the fanout limit of 24 take no more loads,
# unless every copy does.
proc with_room {nets} {
    set roomy {}
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads < 24} {
            lappend roomy $net
        }
    }
    return [expr {[llength $roomy] ? $roomy : $nets}]
}

set end_groups {}
foreach end $ends {
    lassign $end iterm kind reference
    if {$reference ni {clk scan_en}} {
        dict lappend end_groups [[$iterm getNet] getName] $iterm
    }
}
set isolation_buffers 0
dict for {root_name iterms} $end_groups {
    set root [$block findNet $root_name]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set spot [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
    set copy [nearest_net [with_room [concat [list $root] [buffered_copies $root]]] $spot]
    set name eco_end_buf_$isolation_buffers
    incr isolation_buffers
    set buffer [odb::dbInst_create $block [$database findMaster BUFx2_ASAP7_75t_L] $name]
    set isolated [odb::dbNet_create $block ${name}_net]
    attach [$buffer findITerm A] $copy
    attach [$buffer findITerm Y] $isolated
    foreach iterm $iterms {
        attach $iterm $isolated
    }
    place_next_to $buffer [driver_place $copy]
    dict set new_insts $name $buffer
}
puts "eco: $isolation_buffers ends taken through buffers of their own"

# CLOCKS OF THE NEW GATES
# Each new gate hangs on the nearest leaf of the register tree that already
# feeds a clock gate, one new gate a leaf, as the other counters' gates do.
# The macros' tree is balanced to the macros and is left out.
set gate_leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"
                && ![dict exists $new_insts [[$iterm getInst] getName]]} {
            lappend gate_leaves $net
            break
        }
    }
}
foreach end $ends {
    lassign $end iterm kind reference
    if {$reference ne "clk"} {
        continue
    }
    set leaf [nearest_net $gate_leaves [center [$iterm getInst]]]
    set gate_leaves [lsearch -all -inline -not -exact $gate_leaves $leaf]
    attach $iterm $leaf
    puts "eco: [[$iterm getInst] getName] on [$leaf getName]"
}

# SCAN ENABLES
# The gates take scan_en from the nearest buffer output that feeds enables.
# The flops behind each gate take it through a BUFx2 of their own.
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_copies {}
set queue [list $scan_enable]
while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set output [[[$iterm getInst] findITerm Y] getNet]
            foreach load [$output getITerms] {
                if {[[$load getMTerm] getName] eq "SE"} {
                    lappend enable_copies $output
                    break
                }
            }
            lappend queue $output
        }
    }
}
foreach end $ends {
    lassign $end iterm kind reference
    if {$reference eq "scan_en"} {
        attach $iterm [nearest_net [with_room $enable_copies] [center [$iterm getInst]]]
    }
}
set new_flops {}
set flop_group {}
dict for {name inst} [dict filter $new_insts script {name inst} {string match ICG* [[$inst getMaster] getName]}] {
    set leaf [[dict get $new_insts eco_clkbuf_[string map {. _ \[ _ \] _} $name]] findITerm Y]
    set flops {}
    set sum_x 0
    set sum_y 0
    foreach sink [[$leaf getNet] getITerms] {
        if {[$sink isInputSignal]} {
            lappend flops [$sink getInst]
            lassign [center [$sink getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
    }
    set spot [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
    set name eco_se_buf_[llength $new_flops]
    set buffer [odb::dbInst_create $block [$database findMaster BUFx2_ASAP7_75t_L] $name]
    set enable [odb::dbNet_create $block ${name}_net]
    attach [$buffer findITerm A] [nearest_net [with_room $enable_copies] $spot]
    attach [$buffer findITerm Y] $enable
    foreach flop $flops {
        attach [$flop findITerm SE] $enable
        lappend new_flops $flop
        dict set flop_group [$flop getName] $name
    }
    place_next_to $buffer $spot
    dict set new_insts $name $buffer
}

# LEGALIZATION
# The cells of release 1.1 are locked, so that only the new ones move.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lrange [dict get $start_cells $name] 1 2] ne [$inst getLocation]} {
        error "eco: legalization moved $name of release 1.1"
    }
}

# SCAN CHAIN
# The new flops are stitched as one run, nearest neighbour first, into the
# hop whose ends lie nearest, on a chain of the core clock that stays within
# 400 flops.
proc si_source {flop} {
    set net [[$flop findITerm SI] getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return [list flop $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
    error "eco: no scan source within 40 stages of [$flop getName]"
}

set next_flop {}
set chain_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $new_insts [$inst getName]]} {
        lappend chain_flops $inst
        set source [si_source $inst]
        dict set previous_of [$inst getName] $source
        if {[lindex $source 0] eq "flop"} {
            dict set next_flop [[lindex $source 1] getName] $inst
        } else {
            dict set chain_heads [lindex $source 1] $inst
        }
    }
}
set chain_of {}
set chain_length {}
dict for {port head} $chain_heads {
    set count 0
    set flop $head
    while {$flop ne ""} {
        dict set chain_of [$flop getName] $port
        incr count
        set flop [expr {[dict exists $next_flop [$flop getName]] ? [dict get $next_flop [$flop getName]] : ""}]
    }
    dict set chain_length $port $count
}
set flop_count [llength $new_flops]
set centroid {0 0}
foreach flop $new_flops {
    lassign [center $flop] x y
    set centroid [list [expr {[lindex $centroid 0] + $x / $flop_count}] [expr {[lindex $centroid 1] + $y / $flop_count}]]
}
set best ""
foreach flop $chain_flops {
    set source [dict get $previous_of [$flop getName]]
    if {[lindex $source 0] ne "flop" || ![dict exists $chain_of [$flop getName]]} {
        continue
    }
    set port [dict get $chain_of [$flop getName]]
    if {[dict get $chain_length $port] + $flop_count > 400} {
        continue
    }
    set clock_net [[$flop findITerm CLK] getNet]
    set source_clock [[[lindex $source 1] findITerm CLK] getNet]
    if {[string match *reg_clk* [$clock_net getName]] || [string match *reg_clk* [$source_clock getName]]} {
        continue
    }
    set cost [expr {[distance $centroid [center $flop]] + [distance $centroid [center [lindex $source 1]]]}]
    if {$best eq "" || $cost < $best_cost} {
        set best $flop
        set best_cost $cost
    }
}
if {$best eq ""} {
    error "eco: no scan hop to take the new flops"
}
# The flops of one gate stay together, so that few hops cross between
# branches of different clock arrival.
set order {}
set remaining $new_flops
set spot [center [lindex [dict get $previous_of [$best getName]] 1]]
set group ""
while {[llength $remaining]} {
    set pool {}
    foreach flop $remaining {
        if {[dict get $flop_group [$flop getName]] eq $group} {
            lappend pool $flop
        }
    }
    if {![llength $pool]} {
        set pool $remaining
    }
    set nearest ""
    foreach flop $pool {
        set flop_distance [distance $spot [center $flop]]
        if {$nearest eq "" || $flop_distance < $nearest_distance} {
            set nearest $flop
            set nearest_distance $flop_distance
        }
    }
    lappend order $nearest
    set remaining [lsearch -all -inline -not -exact $remaining $nearest]
    set spot [center $nearest]
    set group [dict get $flop_group [$nearest getName]]
}
set hop_net [[$best findITerm SI] getNet]
foreach flop $order {
    attach [$flop findITerm SI] $hop_net
    set hop_net [[$flop findITerm QN] getNet]
}
attach [$best findITerm SI] $hop_net
set chain_successor $best
set port [dict get $chain_of [$best getName]]
puts "eco: $flop_count flops stitched ahead of [$best getName] on the chain from $port,\
    [dict get $chain_length $port] flops before and [expr {[dict get $chain_length $port] + $flop_count}] after"

# TIMING ON ESTIMATED WIRES
estimate_parasitics -placement
set join_crossing [crossing_slack]
puts "eco: crossing slack on estimated wires $join_crossing ps with the join, $base_crossing ps in release 1.1"

# THRESHOLD SWAP ON THE CROSSING
# The join adds one gate to the crossing. The slowest logic cell on its worst
# path moves to the next faster threshold voltage, RVT to LVT or LVT to SLVT,
# one at a time, until the margin of release 1.1 is back. The flavours share footprint and pins, so
# nothing moves. Flops and clock gates stay, since the list bars SLVT
# sequential cells.
set dont_use_names [string trim [read [open $::env(CELL_LIST_DIR)/dont_use.txt]]]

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

set swapped {}
set crossing $join_crossing
for {set round 0} {$round < 40 && $crossing < $base_crossing} {incr round} {
    utl::redirectStringBegin
    report_checks -path_delay max -scenes slow -through [get_pins -hierarchical u_reg_port.hold_word*/D] \
        -from [get_clocks reg_clk] -digits 1
    set text [utl::redirectStringEnd]
    set slowest ""
    foreach line [split $text "\n"] {
        if {![regexp {^\s*([0-9.]+)\s+[0-9.]+\s+[v^]\s+(\S+)/\S+\s+\((\w+_ASAP7_75t_\w+)\)\s*$} $line -> delay inst_name master]} {
            continue
        }
        set faster [faster_master $master]
        if {$faster ne "" && ($slowest eq "" || $delay > [lindex $slowest 0])} {
            set slowest [list $delay $inst_name $faster]
        }
    }
    if {$slowest eq ""} {
        break
    }
    set inst [db_inst [lindex $slowest 1]]
    $inst swapMaster [$database findMaster [lindex $slowest 2]]
    dict set swapped [$inst getName] [lindex $slowest 2]
    set crossing [crossing_slack]
}
puts "eco: [dict size $swapped] cells to a faster threshold, crossing slack $crossing ps on estimated wires"

# HOLD ON THE NEW PATHS
# New short paths get BUFx2 stages ahead of the pin until they hold 10 ps at
# the fast corner on estimated wires: the D and SI pins of the new flops, the
# scan input after the new run, and the join inputs, so that the crossing's
# own input of the join stays as it is.
set hold_margin 10.0
set hold_pins [list [$chain_successor findITerm SI]]
dict for {name inst} $new_insts {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend hold_pins [$inst findITerm D] [$inst findITerm SI]
    } elseif {[dict exists $join_insts $name]} {
        lappend hold_pins [$inst findITerm A1] [$inst findITerm A2]
    }
}

proc pin_slack_min {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin slack_min]
}

set hold_buffers {}
for {set round 0} {$round < 8} {incr round} {
    set short {}
    foreach iterm $hold_pins {
        set slack [pin_slack_min $iterm]
        if {$slack ne "INF" && $slack < $hold_margin} {
            lappend short $iterm
        }
    }
    if {![llength $short]} {
        break
    }
    foreach iterm $short {
        set name eco_hold_[llength $hold_buffers]
        set buffer [odb::dbInst_create $block [$database findMaster BUFx2_ASAP7_75t_L] $name]
        set delayed [odb::dbNet_create $block ${name}_net]
        attach [$buffer findITerm A] [$iterm getNet]
        attach [$buffer findITerm Y] $delayed
        attach $iterm $delayed
        lassign [center [$iterm getInst]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict set new_insts $name $buffer
        lappend hold_buffers $name
    }
    estimate_parasitics -placement
}
set hold_left 0
foreach iterm $hold_pins {
    set slack [pin_slack_min $iterm]
    if {$slack ne "INF" && $slack < $hold_margin} {
        incr hold_left
        puts "eco: hold slack [format %.1f $slack] ps at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
puts "eco: [llength $hold_buffers] hold buffers on the new paths, $hold_left pins under the 10 ps margin"

# LEGALIZATION OF THE HOLD BUFFERS
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lrange [dict get $start_cells $name] 1 2] ne [$inst getLocation]} {
        error "eco: legalization moved $name of release 1.1"
    }
}
global_connect
write_db $eco_dir/5_1_eco_place.odb

estimate_parasitics -placement
report_summary "eco placed"
puts "eco: crossing slack [crossing_slack] ps on estimated wires after legalization"
utl::redirectFileBegin $reports/eco_placed_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
if {[dict size $new_insts] > 1500} {
    error "eco: [dict size $new_insts] cells added, over the 1,500 of the goal"
}
puts "eco: [dict size $new_insts] cells added, [llength [changed_nets]] nets changed, placed in\
    [expr {[clock seconds] - $start_seconds}] s"

if {[info exists ::env(ECO_STOP_AT_PLACE)]} {
    exit
}

# ROUTES
# Only the nets whose pins changed lose their wires. The routed nets of
# release 1.1 keep theirs, and the incremental global router gives guides to
# the changed nets alone.
#
# The detailed router, reading routed clock nets back, flags their
# double-spacing rule at the M1 pins of the tree's buffers as metal spacing
# faults and then reroutes the tree. A clean routed block with no change
# reads so too. The rule is taken off for the route, which leaves the clock
# wires as they are, and put back after it.
set rerouted {}

proc route_changes {label} {
    global block reports touched start_pins start_nets rerouted
    set nets [changed_nets]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set rerouted [$net getName] 1
    }
    puts "eco: [llength $nets] nets to route in the $label route"
    global_route -end_incremental -congestion_report_file $reports/eco_congestion_$label.rpt

    set rule_nets {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            lappend rule_nets [list $net $rule]
            $net setNonDefaultRule NULL
        }
    }
    puts "eco: double-spacing rule off on [llength $rule_nets] clock nets"

    # A pin that loses its access point (DRT-1231) stops the router. Its
    # cell's nets are routed again from their guides, twice at most.
    set route_start [clock seconds]
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $reports/eco_drc_$label.rpt -verbose 1} message]} {
            break
        }
        if {$attempt > 2 || ![regexp {Pin (\S+)/\S+ does not have access point} $message -> inst_name]} {
            error "eco: detailed routing stopped: $message"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "eco: detailed routing stopped on $inst_name, which is not in the database"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                dict set rerouted [$net getName] 1
            }
        }
        puts "eco: DRT-1231 on $inst_name, its nets routed again"
    }
    puts "eco: $label detailed routing took [expr {([clock seconds] - $route_start) / 60}] min"
    foreach entry $rule_nets {
        [lindex $entry 0] setNonDefaultRule [lindex $entry 1]
    }

    # The next round judges changes from here.
    set touched {}
    set start_pins {}
    set start_nets {}
    foreach net [$block getNets] {
        dict set start_nets [$net getName] 1
    }
}

# extract_parasitics re-encodes the wires that it measures, and the new
# encoding drops the router's patch shapes: in run r17 an ECO database
# written after it kept 8 of the 170,898 patches that its routed copy had, and sign-off
# found 16,843 V1 enclosure faults and 152 nets with partial parasitics. The
# flow's own stages write their database before extracting. Here the block
# is extracted in a session of its own, from a copy of this session's
# database, and its wires stay as the router left them.
proc extract {label} {
    global eco_dir
    set copy $eco_dir/eco_extract.odb
    write_db $copy
    set log $eco_dir/logs/6_eco_extract_$label.log
    if {[catch {exec env EXTRACT_DB=$copy EXTRACT_SPEF=$eco_dir/6_final.spef openroad -threads $::env(ECO_THREADS) \
            -no_init -no_splash -exit eco/extract.tcl >& $log} message]} {
        error "eco: extraction after the $label route failed ($message), see $log"
    }
    file delete $copy
    foreach corner {slow fast} {
        read_spef -corner $corner $eco_dir/6_final.spef
    }
}

route_changes first
write_db $eco_dir/5_2_eco_route.odb
extract first
report_summary "eco routed"
puts "eco: crossing slack [crossing_slack] ps extracted"

# THRESHOLD SWAP ON THE ROUTED ECO
# As after release 1.1's own ECO: logic cells on the setup paths under 3 ps
# at SS move one flavour faster a round, RVT first. Footprint and pins stay,
# so the routes and the extraction stand.
set target_ps 3.0
for {set round 1} {$round <= 12} {incr round} {
    sta::arrivals_invalid
    utl::redirectStringBegin
    report_checks -path_delay max -scenes slow -group_path_count 20 -digits 1
    set text [utl::redirectStringEnd]
    set worst ""
    set failing {}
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
        error "eco: no setup slack read from the report"
    }
    puts [format "eco: swap round %d, worst setup slack %.1f ps, %d paths under %.1f ps" $round $worst \
        [llength $failing] $target_ps]
    if {![llength $failing]} {
        break
    }
    set changed 0
    foreach flavour {R L} {
        foreach path $failing {
            foreach cell $path {
                lassign $cell inst_name master
                if {![string match "*_ASAP7_75t_$flavour" $master]} {
                    continue
                }
                set faster [faster_master $master]
                set inst [db_inst $inst_name]
                if {$faster eq "" || [[$inst getMaster] getName] ne $master} {
                    continue
                }
                $inst swapMaster [$database findMaster $faster]
                dict set swapped [$inst getName] $faster
                puts "eco: [$inst getName] from $master to $faster"
                incr changed
            }
        }
        if {$changed} {
            break
        }
    }
    if {!$changed} {
        puts "eco: no faster flavour left on the failing paths"
        break
    }
}

# HOLD ON THE ROUTED ECO
# Every endpoint under 2 ps at FF gets a BUFx2 ahead of its pin, and the new
# buffers are routed in a second incremental round.
proc hold_misses {margin} {
    sta::arrivals_invalid
    utl::redirectStringBegin
    report_checks -path_delay min -scenes fast -group_path_count 200 -endpoint_path_count 1 -format end
    set text [utl::redirectStringEnd]
    set misses {}
    set read 0
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)/(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> inst_name pin slack]} {
            incr read
            if {$slack < $margin} {
                lappend misses [list $inst_name $pin $slack]
            }
        }
    }
    if {!$read} {
        puts $text
        error "eco: no hold endpoint read from the report"
    }
    return $misses
}

set hold_margin_routed 2.0
set misses [hold_misses $hold_margin_routed]
puts "eco: [llength $misses] endpoints under $hold_margin_routed ps of hold at FF after routing"
if {[llength $misses]} {
    # A miss at a joined holding-register bit comes through the join's A1 or
    # A2, where the delay goes, so that the crossing's input B and the flop's
    # D keep their setup time.
    set sites {}
    foreach miss $misses {
        lassign $miss inst_name pin slack
        set inst [db_inst $inst_name]
        set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match eco_join_hold_word_* [[$driver getInst] getName]]} {
            foreach input {A1 A2} {
                set join_pin [get_pins [[$driver getInst] getName]/$input]
                set join_slack [get_property $join_pin slack_min]
                if {$join_slack ne "INF" && $join_slack < $hold_margin_routed} {
                    lappend sites [list [[$driver getInst] getName] $input $join_slack]
                }
            }
        } else {
            lappend sites $miss
        }
    }
    global_route -start_incremental
    foreach site $sites {
        lassign $site inst_name pin slack
        set inst [db_inst $inst_name]
        set iterm [$inst findITerm $pin]
        set stages [expr {int(ceil(($hold_margin_routed - $slack) / 8.0))}]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set name eco_hold_[llength $hold_buffers]
            set buffer [odb::dbInst_create $block [$database findMaster BUFx2_ASAP7_75t_L] $name]
            set delayed [odb::dbNet_create $block ${name}_net]
            attach [$buffer findITerm A] [$iterm getNet]
            attach [$buffer findITerm Y] $delayed
            attach $iterm $delayed
            lassign [center $inst] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            dict set new_insts $name $buffer
            lappend hold_buffers $name
        }
        puts [format "eco: %d hold buffers at %s/%s, %.1f ps" $stages $inst_name $pin $slack]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![string match eco_hold_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] && [lrange [dict get $start_cells $name] 1 2] ne [$inst getLocation]} {
            error "eco: legalization moved $name of release 1.1"
        }
    }
    global_connect
    route_changes second
    # Saved before the fill, so that a fault after it can be read without
    # routing again.
    write_db $eco_dir/5_3_eco_hold.odb
    extract second
    set misses [hold_misses 0.0]
    puts "eco: [llength $misses] endpoints with negative hold at FF after the second route"
}
puts "eco: [llength $hold_buffers] hold buffers in all, [dict size $swapped] cells to a faster threshold"

# FILL
# The filler placer fills the whole block again, as the flow's final stage
# does. It ignores fillers already placed, so fillers of release 1.1 put
# back by hand would be overlapped. Its names follow the row and site, so a
# filler in an unchanged gap comes back under its old name, master, place and
# orientation. Sign-off's [frozen] placement does not count fillers.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set filled 0
set unchanged 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        incr filled
        set name [$inst getName]
        if {[dict exists $fillers $name] && [dict get $fillers $name] eq
                [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            incr unchanged
        }
    }
}
puts "eco: $filled fillers, $unchanged of release 1.1's [dict size $fillers] unchanged in name, master, place and orientation"
global_connect
check_placement -verbose

# NAMES AS THE VERILOG READER GIVES THEM
# The reader keeps a backslash before each bracket of an escaped name, and
# leaves a net's last bit subscript plain, so release 1.1's
# u_reg_port.g_counter[5] cells are u_reg_port.g_counter\[5\]... in the
# database. The cone copy names its cells and nets as the netlist prints
# them. Parasitics look names up in the database's form (in run r17 sign-off
# found 152 nets partly annotated, every one at a new cell), so the new
# objects take it before the database is written.
proc escaped_name {name keep_subscript} {
    set subscript {}
    if {$keep_subscript} {
        regexp {^(.*)(\[[0-9]+\])$} $name -> name subscript
    }
    return "[regsub -all {(^|[^\\])([][])} [regsub -all {(^|[^\\])([][])} $name {\1\\\2}] {\1\\\2}]$subscript"
}
proc verilog_names {} {
    global block start_cells
    set renamed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set escaped [escaped_name $name 0]
        if {$escaped ne $name} {
            if {[dict exists $start_cells $name]} {
                error "eco: cell $name of release 1.1 has a name the reader would not give"
            }
            if {[$block findInst $escaped] ne "NULL" || ![$inst rename $escaped]} {
                error "eco: cell $name can't take the name $escaped"
            }
            incr renamed
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        set escaped [escaped_name $name 1]
        if {$escaped ne $name} {
            if {[$block findNet $escaped] ne "NULL" || ![$net rename $escaped]} {
                error "eco: net $name can't take the name $escaped"
            }
            incr renamed
        }
    }
    puts "eco: $renamed new cells and nets take the database's escaped names"
}
verilog_names

write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v
write_verilog -include_pwr_gnd $eco_dir/6_final_pg.v

# REPORTS
utl::redirectFileBegin $reports/eco_final_setup.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1
utl::redirectFileEnd

utl::redirectFileBegin $reports/eco_final_crossing.rpt
report_checks -path_delay max -scenes slow -through [get_pins -hierarchical u_reg_port.hold_word*/D] \
    -from [get_clocks reg_clk] -group_path_count 10 -fields {slew cap fanout} -digits 1
utl::redirectFileEnd

utl::redirectFileBegin $reports/eco_final_hold.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1
utl::redirectFileEnd

utl::redirectFileBegin $reports/eco_final_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

report_port_skew $block
report_summary "eco final"
set final_crossing [crossing_slack]
puts "eco: crossing slack $final_crossing ps extracted"
puts "eco: [dict size $new_insts] cells added, [dict size $rerouted] nets rerouted"
puts "eco: stage took [expr {([clock seconds] - $start_seconds) / 60}] min"
if {$final_crossing < $target_ps} {
    error "eco: the crossing into hold_word keeps $final_crossing ps, under the $target_ps ps margin"
}
