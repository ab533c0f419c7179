set database [expr {[info exists ::env(DESIGN_DB)] ? $::env(DESIGN_DB) : "build/renamer/3_place.odb"}]
set pin_order [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "pins/renamer.pins"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# OUTLINE
# Fixed at RTL freeze: a 203.04 x 101.52 um core in a 205.2 x 102.6 um die.
set die [$block getDieArea]
set core [$block getCoreArea]
set site [expr {0.054 * $dbu}]
foreach {name box left bottom right top} [list die $die 0 0 205.2 102.6 core $core 1.08 0.54 204.12 102.06] {
    set found [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
    set exact 1
    foreach value $found expected [list $left $bottom $right $top] {
        if {abs($value - $expected) > 0.0005} {
            set exact 0
        }
    }
    result "outline $name" $exact [format "(%.3f %.3f) (%.3f %.3f) um, (%s %s) (%s %s) fixed" {*}$found $left $bottom $right $top]
}

# UTILIZATION
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set taps 0
set fillers 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER"} {
        incr fillers
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {$utilization >= 53.0 && $utilization <= 75.0}] \
    [format "%.1f%% of %.0f um2 (cells %.0f, macros %.0f), 53 to 75 allowed" $utilization $core_area $cell_area $macro_area]
result taps [expr {$taps > 0}] "$taps tap and end cap cells"
puts "  $fillers filler cells left out of the utilization"

# MACROS
set core_top [$core yMax]
set core_right [$core xMax]
set track [expr {round(0.048 * $dbu)}]
set snapshots {}
set free_list {}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= $core_right && [$box yMin] >= [$core yMin] && [$box yMax] <= $core_top}]
    set on_grid [expr {[$box yMin] % $track == 0 && ([$box xMin] - [$core xMin]) % round($site) == 0}]
    result "macro [$inst getName] placement" [expr {$inside && $on_grid && [$inst isFixed]}] \
        [format "%s at (%.3f, %.3f) %s, inside core %d, on grid %d, fixed %d" $master [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient] $inside $on_grid [$inst isFixed]]
    if {$master eq "fakeram7_64x28"} {
        lappend snapshots $inst
    } elseif {$master eq "fakeregfile_64x64"} {
        lappend free_list $inst
    } else {
        result "macro [$inst getName]" 0 "unexpected master $master"
    }
}
result "macro count" [expr {[llength $snapshots] == 11 && [llength $free_list] == 2}] \
    "[llength $snapshots] snapshot and [llength $free_list] free-list macros"

# Overlaps between macros
for {set first 0} {$first < [llength $macros]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set a [[lindex $macros $first] getBBox]
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            result "macro overlap" 0 "[[lindex $macros $first] getName] and [[lindex $macros $second] getName]"
        }
    }
}

# Snapshot rows: two rows flush with the north edge, mirrored in pairs so
# that each channel has pins on both sides.
set rows {}
foreach inst $snapshots {
    set box [$inst getBBox]
    dict lappend rows [$box yMax] [list [$box xMin] [$inst getOrient] [$inst getName]]
}
set row_tops [lsort -integer -decreasing [dict keys $rows]]
set flush [expr {[llength $row_tops] == 2 && $core_top - [lindex $row_tops 0] < $track}]
result "snapshot rows" $flush "[llength $row_tops] rows, top row [format %.3f [microns [expr {$core_top - [lindex $row_tops 0]}]]] um below the core edge"
foreach top $row_tops {
    set expected MY
    foreach entry [lsort -integer -index 0 [dict get $rows $top]] {
        lassign $entry x orient name
        result "snapshot orientation $name" [expr {$orient eq $expected}] "$orient, expected $expected"
        set expected [expr {$expected eq "MY" ? "R0" : "MY"}]
    }
}

# Free-list macros: stacked on the east edge from the north corner, pins west
set top $core_top
foreach inst [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} $free_list] {
    set box [$inst getBBox]
    set east [expr {$core_right - [$box xMax] < $site}]
    set stacked [expr {$top - [$box yMax] < $track}]
    result "free-list macro [$inst getName]" [expr {$east && $stacked && [$inst getOrient] eq "R0"}] \
        "[$inst getOrient], [format %.3f [microns [expr {$core_right - [$box xMax]}]]] um from the east edge, [format %.3f [microns [expr {$top - [$box yMax]}]]] um below the one above"
    set top [$box yMin]
}

# KEEP-OUTS
# No standard cell within the 1.08 um halo of a macro, and a soft blockage
# over each snapshot channel. Fillers placed after routing may stand in a
# halo.
set halo [expr {round(1.08 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            incr intruders
            if {$intruders <= 5} {
                puts "  [$inst getName] inside the halo of [$macro getName]"
            }
        }
    }
}
result "macro halos" [expr {$intruders == 0}] "$intruders cells inside a halo"
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
result "channel blockages" [expr {$soft == 3}] "$soft soft blockages, 3 expected"

# PINS
set order [open $pin_order]
set listed {}
while {[gets $order line] >= 0} {
    if {![string match "#*" $line] && [string trim $line] ne ""} {
        lappend listed $line
    }
}
close $order
set previous {south -1 north -1}
set bad_pins 0
set snapshot_west [tcl::mathfunc::min {*}[lmap inst $snapshots {[$inst getBBox] xMin}]]
foreach line $listed {
    lassign $line edge layer name
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        incr bad_pins
        puts "  $name is in the pin order but not a port"
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        incr bad_pins
        puts "  $name has [llength $pins] pins"
        continue
    }
    set boxes [[lindex $pins 0] getBoxes]
    set box [lindex $boxes 0]
    set pin_layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set side [expr {[$box yMin] <= [$die yMin] ? "south" : ([$box yMax] >= [$die yMax] ? "north" : "other")}]
    set problem ""
    if {$side ne $edge} {
        set problem "on the $side edge, not $edge"
    } elseif {$pin_layer ne $layer} {
        set problem "on $pin_layer, not $layer"
    } elseif {$x <= [dict get $previous $edge]} {
        set problem "out of order"
    } elseif {$edge eq "north" && $x >= $snapshot_west} {
        set problem "not west of the snapshot macros"
    }
    if {$problem ne ""} {
        incr bad_pins
        if {$bad_pins <= 10} {
            puts "  $name $problem"
        }
    }
    dict set previous $edge $x
}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr ports
    }
}
result "pin count" [expr {$ports == [llength $listed]}] "$ports ports, [llength $listed] in the pin order"
result "pin sides and order" [expr {$bad_pins == 0}] "$bad_pins pins misplaced"

# LAYERS
set tech [ord::get_db_tech]
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result "signal layers" [expr {[$block getMaxRoutingLayer] <= 7}] "signals routed on $min_layer to $max_layer"
set power_pin_layers {}
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL"} {
        result "supply $net" 0 "no net"
        continue
    }
    foreach bterm [$supply getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict set power_pin_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
result "power pins" [expr {[dict keys $power_pin_layers] eq "M9"}] "on [dict keys $power_pin_layers]"

# SUPPLIES
# Every instance's supply pins sit on VDD and VSS, and each grid is one piece.
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr floating
            if {$floating <= 5} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
}
result "supply pins" [expr {$floating == 0}] "$floating supply pins off their net"
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
    result "grid $net" $ok [expr {$ok ? "connected" : $message}]
}

# SCAN CHAINS
# Each chain runs from scan_in[i] through SI and QN to scan_out[i], within
# at most 400 flops, not ending on a synchronizer's first
# stage. Every SDFH flop but the spares is on exactly one chain.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
# Repair, hold and port buffers may stand between two chain members. Hold
# repair strings more than four buffers on some scan paths.
proc next_on_chain {net depth} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    if {$depth == 0} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set found [next_on_chain [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc reaches_port {net port depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            if {[reaches_port [[$inst findITerm Y] getNet] $port [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

set chained 0
set chain_problems 0
for {set chain 0} {$chain < 24} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        incr chain_problems
        puts "  chain $chain has no scan_in"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set last ""
    while {$length <= 400} {
        set next [next_on_chain $net 32]
        if {$next eq ""} {
            break
        }
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    set ends_on_port [expr {$last ne "" && [reaches_port $net "scan_out\[$chain\]" 32]}]
    set first_stage [expr {$last ne "" && [string match *.meta* [$last getName]]}]
    if {$length == 0 || $length > 400 || !$ends_on_port || $first_stage} {
        incr chain_problems
        puts "  chain $chain: $length flops, reaches scan_out $ends_on_port, ends on a first stage $first_stage"
    }
    incr chained $length
}
result "scan chains" [expr {$chain_problems == 0 && $chained == $scan_flops}] \
    "$chained of $scan_flops scan flops on 24 chains, $chain_problems chains faulty"

puts "[expr {$failures ? "FAIL" : "PASS"}] floorplan check of $database: $failures failures"
if {$failures} {
    exit 1
}
