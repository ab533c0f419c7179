set database [expr {[info exists ::env(DESIGN_DB)] ? $::env(DESIGN_DB) : "build/renamer/3_place.odb"}]
set cell_list [expr {[info exists ::env(CELL_LIST_DIR)] ? $::env(CELL_LIST_DIR) : "build/cell_list"}]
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

proc verdict {} {
    global failures database
    puts "[expr {$failures ? "FAIL" : "PASS"}] spare check of $database: $failures failures"
    if {$failures} {
        exit 1
    }
}

# INPUTS
if {![file readable $database]} {
    result database 0 "cannot read $database"
    verdict
}
if {![file readable $cell_list/dont_use.txt]} {
    result "cell list" 0 "cannot read $cell_list/dont_use.txt"
    verdict
}
set file [open $cell_list/dont_use.txt]
set banned [string trim [read $file]]
close $file
if {![llength $banned]} {
    result "cell list" 0 "$cell_list/dont_use.txt is empty"
    verdict
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set minimum_spares 400
set reach 30.0                                  ;# um, Manhattan, cell to cluster centre
set spread 10.0                                 ;# um, Manhattan, member to cluster centre
set tie_masters {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
set mix [lsort {
    INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L AO21x1_ASAP7_75t_L OA21x2_ASAP7_75t_L XOR2x2_ASAP7_75t_L
    SDFHx1_ASAP7_75t_L
}]

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# SPARES BY CLUSTER
set clusters {}
set unnamed {}
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    incr spare_count
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![regexp {^spare_([0-9]+)_[a-z0-9]+$} $name - cluster]} {
        lappend unnamed $name
        continue
    }
    dict lappend clusters $cluster $inst
}
result count [expr {$spare_count >= $minimum_spares}] \
    "$spare_count spare cells in [dict size $clusters] clusters, at least $minimum_spares needed"

set wrong_mix {}
foreach cluster [lsort [dict keys $clusters]] {
    set masters [lsort [lmap inst [dict get $clusters $cluster] {[$inst getMaster] getName}]]
    if {$masters ne $mix} {
        lappend wrong_mix "cluster $cluster holds [join $masters {, }]"
    }
}
foreach name $unnamed {
    lappend wrong_mix "$name has no cluster number"
}
if {![dict size $clusters]} {
    lappend wrong_mix "no spare cluster found"
}
result mix [expr {![llength $wrong_mix]}] \
    [expr {[llength $wrong_mix] ? [join [lrange $wrong_mix 0 2] {; }] : "every cluster holds the [llength $mix] cells of the mix"}]

# CLUSTER PLACEMENT
set centres {}
set loose {}
dict for {cluster members} $clusters {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    lappend centres [list $cluster $centre_x $centre_y]
    foreach inst $members {
        lassign [centre $inst] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {[$inst getPlacementStatus] eq "NONE" || $distance > $spread} {
            lappend loose [format "%s %.1f um from its cluster centre" [$inst getName] $distance]
        }
    }
}
result spread [expr {![llength $loose]}] \
    [expr {[llength $loose] ? [join [lrange $loose 0 2] {; }] : "every spare within $spread um of its cluster centre"}]

# Every placed standard cell, taps and fillers too, against the nearest centre.
set worst_distance 0.0
set worst_cell ""
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    incr cells
    lassign [centre $inst] x y
    set nearest inf
    foreach entry $centres {
        lassign $entry - centre_x centre_y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $worst_distance} {
        set worst_distance $nearest
        set worst_cell [$inst getName]
    }
}
result coverage [expr {[llength $centres] && $worst_distance <= $reach}] \
    [format "worst %s at %.1f um from the nearest of %d clusters, %d cells, limit %.0f um" \
        $worst_cell $worst_distance [llength $centres] $cells $reach]

# CONNECTIONS
proc driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    return $drivers
}

set untied {}
set connected {}
set on_chain {}
set masters_in_use {}
set spare_ties {}
dict for {cluster members} $clusters {
    foreach inst $members {
        dict set masters_in_use [[$inst getMaster] getName] [$inst getName]
        set flop [string match SDFH* [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {$flop && $net ne "NULL"} {
                foreach bterm [$net getBTerms] {
                    if {[string match scan_* [$bterm getName]]} {
                        lappend on_chain "$pin is on [$bterm getName]"
                    }
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst ne $inst && [[$other getMTerm] getName] in {SI SE QN}
                            && [string match SDFH* [[$other_inst getMaster] getName]]} {
                        lappend on_chain "$pin shares [$net getName] with [$other_inst getName]/[[$other getMTerm] getName]"
                    }
                }
            }
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL"} {
                    lappend untied "$pin is open"
                    continue
                }
                set drivers [driver $net]
                if {[llength [$net getBTerms]] || [llength $drivers] != 1} {
                    lappend untied "$pin is on [$net getName], not on one tie cell"
                    continue
                }
                set tie [lindex $drivers 0]
                set tie_master [[$tie getMaster] getName]
                dict set masters_in_use $tie_master [$tie getName]
                dict set spare_ties [$tie getName] [expr {double([[$tie getMaster] getWidth]) * [[$tie getMaster] getHeight] / $dbu / $dbu}]
                if {$tie_master ni $tie_masters} {
                    lappend untied "$pin is driven by [$tie getName] ($tie_master)"
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
                    lappend connected "$pin drives [$net getName]"
                }
            }
        }
    }
}
if {![dict size $clusters]} {
    lappend untied "no spare found"
}
result ties [expr {![llength $untied]}] \
    [expr {[llength $untied] ? [join [lrange $untied 0 2] {; }] : "every spare input on a [join $tie_masters { or }]"}]
result outputs [expr {![llength $connected]}] \
    [expr {[llength $connected] ? [join [lrange $connected 0 2] {; }] : "every spare output open"}]
result scan [expr {![llength $on_chain]}] \
    [expr {[llength $on_chain] ? [join [lrange $on_chain 0 2] {; }] : "no spare flop pin on a scan port or another flop's scan pin"}]

set banned_in_use {}
dict for {master inst} $masters_in_use {
    if {$master in $banned} {
        lappend banned_in_use "$master ($inst)"
    }
}
result banned [expr {![llength $banned_in_use]}] \
    [expr {[llength $banned_in_use] ? "on the don't-use list: [join $banned_in_use {, }]" \
        : "[dict size $masters_in_use] masters of spares and ties, none on the don't-use list"}]

set tie_area 0.0
foreach area [dict values $spare_ties] {
    set tie_area [expr {$tie_area + $area}]
}
puts [format "spares: %.1f um2 in spare cells and %.1f um2 in their %d tie cells" $spare_area $tie_area [dict size $spare_ties]]
verdict
