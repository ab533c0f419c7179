source flow/load.tcl

read_verilog $results/1_synth.v
link_design renamer

# OUTLINE
# The outline was fixed at RTL freeze and chip integration has reserved it:
# a core of 203.04 x 101.52 um (376 rows) in a die of 205.2 x 102.6 um. The
# specification derives it from the frozen netlist at 53% starting
# utilization. The die adds 1.08 um at the sides and 0.54 um at top and
# bottom, so that the edge rails keep their vias. The numbers stand here, so
# that no later synthesis setting moves the outline; the synthesized area is
# only reported.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set width 203.04
set height 101.52
set margin_x 1.08
set margin_y 0.54
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $width}]
set core_top [expr {$margin_y + $height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
source flow/design.tcl
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, starting utilization %.1f%%" $cell_area $macro_area \
    $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# ABC BUFFERS
# The core is sized with ABC's fanout buffers in, which leaves room for the
# repair buffers of placement. The buffers themselves are taken out, and
# placement buffers again from placed wires. Tie cells are split first, so
# that no tie is left driving a removed buffer's loads.
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
remove_buffers

# MACRO PLACEMENT
# Macro pins sit 0.108 um above the macro's origin, so every origin is kept
# on the 0.048 um M4 grid, a few nm short of the core edge.
proc on_m4_grid {y} {
    return [expr {floor($y / 0.048) * 0.048}]
}

proc macros_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc place_at {inst x y orient} {
    global dbu
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# SNAPSHOT MACROS
# Two rows against the north edge, centred. Each pair faces one channel: the
# west macro is mirrored (pins east), the east one is not (pins west). The
# rows stand 0.48 um apart, because with the rows abutting the router could
# not keep M4 spacing between a macro's lowest pin (rd_out[0], 0.048 um above
# its edge) and the obstruction of the macro below (run r07).
set channel 8.64
set row_gap 0.48
set halo 1.08
set snapshot_macros [macros_of $block fakeram7_64x28]
set ram_width 14.63
set ram_height 6.0
set east_offset [expr {ceil(($ram_width + $channel) / 0.054) * 0.054}]
set pair_width [expr {ceil(($east_offset + $ram_width) / 0.054) * 0.054}]
set row_width [expr {3 * $pair_width}]
set row_left [expr {$core_left + round(($width - $row_width) / 2.0 / 0.054) * 0.054}]
set channels {}
set index 0
foreach macro $snapshot_macros {
    set row [expr {$index / 6}]
    set pair [expr {($index % 6) / 2}]
    set pair_left [expr {$row_left + $pair * $pair_width}]
    set y [on_m4_grid [expr {$core_top - ($row + 1) * $ram_height - $row * $row_gap}]]
    if {$index % 2 == 0} {
        place_at $macro $pair_left $y MY
    } else {
        set x [expr {$pair_left + $east_offset}]
        place_at $macro $x $y R0
    }
    if {$row == 0 && $index % 2 == 0} {
        lappend channels [expr {$pair_left + $ram_width}]
    }
    incr index
}
set snapshot_bottom [on_m4_grid [expr {$core_top - 2 * $ram_height - $row_gap}]]

# FREE-LIST MACROS
# Stacked against the east edge from the north corner, pins facing west.
set free_list_macros [macros_of $block fakeregfile_64x64]
set regfile_width 8.36
set regfile_height 28.0
set x [expr {$core_left + floor(($width - $regfile_width) / 0.054) * 0.054}]
set top $core_top
foreach macro $free_list_macros {
    set y [on_m4_grid [expr {$top - $regfile_height}]]
    place_at $macro $x $y R0
    set top $y
}

# CHANNEL BLOCKAGES
# The placer would fill the pin channels with logic and leave the mouths to
# overflow. Soft blockages keep global placement out, while repair and hold
# buffers may still be placed there.
set mouth 4.32
foreach left $channels {
    create_blockage -region [list $left [expr {$snapshot_bottom - $mouth}] [expr {$left + $east_offset - $ram_width}] $core_top] -soft
}

# ROWS AND TAPS
# Rows stop one halo short of every macro. Taps go every 25 um, inside the
# kit's 30 um reach.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# PINS
source flow/pins.tcl

# POWER GRID
source flow/pdn.tcl

# SCAN FLOPS
source flow/scan_swap.tcl

# REGISTER PORT FLOPS
# The reg_clk flops, their synchronizers and the core-side holding register
# are set under the register port's pins at the west end of the north edge,
# and stay fixed through global placement, so that their logic is drawn to
# them. Left to the placer, cross_address followed its read mux into the
# middle of the die and the reg_clk leaf nets broke the clock slew limit
# (run r07). Each read-data flop sits beside its holding-register bit, on
# every other row, and legalization may move them once they are released.
set port_patterns {u_reg_port.reg_rdata* u_reg_port.hold_word* u_reg_port.cross_* u_reg_port.reg_*
    u_reg_port.low_count* u_reg_port.core_ack* u_reg_port.u_ack_sync.* u_reg_port.u_request_sync.* u_reg_reset.*}
set port_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        set name [$inst getName]
        set rank 0
        foreach pattern $port_patterns {
            if {[string match $pattern $name]} {
                regexp {\[([0-9]+)\\?\]} $name -> bit
                lappend port_flops [list $rank [expr {[info exists bit] ? $bit : 0}] $name $inst]
                unset -nocomplain bit
                break
            }
            incr rank
        }
    }
}
if {[llength $port_flops] != 87} {
    error "floorplan: [llength $port_flops] register port flops found, 87 expected"
}
set port_left 1.62
set port_pitch 1.89
set port_columns 13
set index 0
foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $port_flops]] {
    set inst [lindex $entry 3]
    set x [expr {$port_left + ($index % $port_columns) * $port_pitch}]
    set y [expr {$core_top - 0.27 - 2 * 0.27 * ($index / $port_columns)}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    incr index
}
puts "floorplan: $index register port flops set under their pins"

write_db $results/2_floorplan.odb
