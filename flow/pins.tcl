# Pin order and layers come from pins/renamer.pins. Each pin is put on the
# nearest track of its layer, so neighbours on one layer stay apart. Pins are
# kept 0.25 um long: at 0.5 um they came within spacing of the edge rows'
# rails, pdngen left out the rails' vias there, and the south row's VSS rail
# read 21% of static drop.
set track_offset {M5 0.012 M7 0.016}
set track_pitch {M5 0.048 M7 0.064}
set pin_width {M5 0.024 M7 0.032}
set pin_length 0.25
utl::suppress_message PPL 70

set order [open pins/renamer.pins]
set edges {south {} north {}}
while {[gets $order line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line edge layer name
    dict lappend edges $edge [list $layer $name]
}
close $order

set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr ports
    }
}
set listed [expr {[llength [dict get $edges south]] + [llength [dict get $edges north]]}]
if {$ports != $listed} {
    error "pins/renamer.pins lists $listed pins, the netlist has $ports ports"
}

# The south edge spans the core. The north edge runs from the core's west
# corner to 2 um short of the snapshot macros.
set die_top [expr {$core_top + $margin_y}]
set spans [list south [list $core_left $core_right 0] \
               north [list $core_left [expr {$row_left - 2.0}] $die_top]]
foreach edge {south north} {
    lassign [dict get $spans $edge] start end y
    set pins [dict get $edges $edge]
    set step [expr {($end - $start) / ([llength $pins] - 1)}]
    set index 0
    foreach pin $pins {
        lassign $pin layer name
        set offset [dict get $track_offset $layer]
        set pitch [dict get $track_pitch $layer]
        set x [expr {$start + $index * $step}]
        set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size [list [dict get $pin_width $layer] $pin_length] -force_to_die_boundary
        incr index
    }
}
