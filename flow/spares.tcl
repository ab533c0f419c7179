# SPARE CLUSTERS
# The stitch scripts and checks find the spares by their names (spare_NN_KIND)
# and keep them off the chains. Every input is tied low and every output open.
set spare_mix {
    inv0  INVx1_ASAP7_75t_L
    inv1  INVx1_ASAP7_75t_L
    buf   BUFx2_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2  NOR2x1_ASAP7_75t_L
    and2  AND2x2_ASAP7_75t_L
    or2   OR2x2_ASAP7_75t_L
    ao21  AO21x1_ASAP7_75t_L
    oa21  OA21x2_ASAP7_75t_L
    xor2  XOR2x2_ASAP7_75t_L
    flop  SDFHx1_ASAP7_75t_L
}
set spare_columns 8
set spare_rows 5
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]

# Keep-outs: 3 um around each macro, and the macro pin channels, which are
# left to the repair and hold buffers of the macro pins.
set spare_keepout [expr {round(3.0 * $dbu)}]
set keepout_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepout_boxes [list [expr {[$box xMin] - $spare_keepout}] [expr {[$box yMin] - $spare_keepout}] \
            [expr {[$box xMax] + $spare_keepout}] [expr {[$box yMax] + $spare_keepout}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepout_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_blocked {x y boxes core} {
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
        return 1
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# A grid point inside a keep-out moves to the nearest free point, searched
# on rings of growing Manhattan radius.
proc spare_point {x y boxes core step} {
    for {set radius 0} {$radius <= 40 * $step} {incr radius $step} {
        for {set dx [expr {-$radius}]} {$dx <= $radius} {incr dx $step} {
            set dy [expr {$radius - abs($dx)}]
            foreach candidate [list [expr {$y - $dy}] [expr {$y + $dy}]] {
                if {![spare_blocked [expr {$x + $dx}] $candidate $boxes $core]} {
                    return [list [expr {$x + $dx}] $candidate]
                }
            }
        }
    }
    error "spares: no free point for a cluster within [expr {40 * $step}] dbu of ($x, $y)"
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set width [expr {2 * [$tie_master getWidth]}]
foreach {kind name} $spare_mix {
    incr width [[[ord::get_db] findMaster $name] getWidth]
}
set spare_count 0
set untouchable {}
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set cluster [format %02d [expr {$row * $spare_columns + $column}]]
        set grid_x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $spare_columns}]
        set grid_y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $spare_rows}]
        lassign [spare_point [expr {round($grid_x)}] [expr {round($grid_y)}] $keepout_boxes $core [expr {2 * $row_height}]] x y

        # One row, centred on the point. Detailed placement legalizes it.
        set x [expr {$x - $width / 2}]
        set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]

        # The gates share one tie cell and the flop has another. Both ties and
        # their nets are dont_touch, so that repair_tie_fanout leaves them
        # whole and gives no tie cell a spare's name. The flop itself stays
        # free, because a dont_touch flop stops the tree builder (ODB-0370).
        set ties {}
        foreach group {gates flop} {
            set tie [odb::dbInst_create $block $tie_master tie_spare_${cluster}_$group]
            set net [odb::dbNet_create $block tie_spare_${cluster}_${group}_net]
            [$tie findITerm L] connect $net
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            incr x [$tie_master getWidth]
            dict set ties $group [list $tie $net]
        }

        foreach {kind name} $spare_mix {
            set master [[ord::get_db] findMaster $name]
            set inst [odb::dbInst_create $block $master spare_${cluster}_$kind]
            set group [expr {$kind eq "flop" ? "flop" : "gates"}]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [lindex [dict get $ties $group] 1]
                }
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {$group eq "gates"} {
                lappend untouchable $inst
            }
            incr x [$master getWidth]
            incr spare_count
        }
        lappend untouchable {*}[dict get $ties gates] {*}[dict get $ties flop]
    }
}

# global_connect skips a dont_touch cell (ODB-0383), so the supplies are
# joined first. Later calls warn once for each such spare.
global_connect
foreach object $untouchable {
    $object setDoNotTouch 1
}
puts "spares: $spare_count cells in [expr {$spare_rows * $spare_columns}] clusters"
