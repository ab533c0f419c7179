set views [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set database [expr {[info exists ::env(DESIGN_DB)] ? $::env(DESIGN_DB) : "build/renamer/6_final.odb"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set faults 0

proc fault {message} {
    global faults
    puts "FAIL $message"
    incr faults
}

# INPUT FILES
set lef $views/renamer.lef
set libraries [list renamer_ss $views/renamer_ss.lib renamer_ff $views/renamer_ff.lib]
set netlist $views/renamer.v
set pin_order $views/renamer.pins
set missing 0
foreach file [list $lef {*}[dict values $libraries] $netlist $pin_order $database $platform/lef/asap7_tech_1x_201209.lef] {
    if {![file isfile $file] || ![file readable $file]} {
        fault "missing or unreadable file $file"
        incr missing
    }
}
if {$missing} {
    puts "FAIL hand-off check of $views: $missing input files missing"
    exit 1
}

# NETLIST PORTS
# Only the module header and the port declarations after it are read, so the
# whole netlist need not be linked against the cell libraries.
set header {}
set declared {}
set module_found 0
set text ""
set done 0
set stream [open $netlist]
while {!$done && [gets $stream line] >= 0} {
    regsub {//.*$} $line {} line
    append text " " $line
    while {[set end [string first ";" $text]] >= 0} {
        set statement [string trim [string range $text 0 [expr {$end - 1}]]]
        set text [string range $text [expr {$end + 1}] end]
        if {!$module_found} {
            if {[regexp {^module\s+renamer\s*\((.*)\)$} $statement -> list]} {
                set module_found 1
                set header [lmap name [split $list ","] {string trim $name}]
            }
        } elseif {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\[\]]+)$} $statement -> direction msb lsb names]} {
            foreach name [split $names ","] {
                dict set declared [string trim $name] [list $direction $msb $lsb]
            }
        } else {
            set done 1
            break
        }
    }
}
close $stream
if {!$module_found} {
    fault "no module renamer in $netlist"
}

set ports {}
foreach name $header {
    if {![dict exists $declared $name]} {
        fault "netlist port $name has no input or output declaration"
        continue
    }
    lassign [dict get $declared $name] direction msb lsb
    if {$msb eq ""} {
        dict set ports $name $direction
        continue
    }
    set step [expr {$msb >= $lsb ? 1 : -1}]
    for {set bit $lsb} {$bit != $msb + $step} {incr bit $step} {
        dict set ports "$name\[$bit\]" $direction
    }
}
foreach name [dict keys $declared] {
    if {$name ni $header} {
        fault "netlist declares $name outside the port list of renamer"
    }
}
set inputs [llength [lsearch -all -exact [dict values $ports] input]]
set outputs [llength [lsearch -all -exact [dict values $ports] output]]
puts "netlist $netlist: [llength $header] ports in the header, [dict size $ports] bits ($inputs inputs, $outputs outputs)"
if {[dict size $ports] == 0} {
    puts "FAIL hand-off check of $views: no ports read from $netlist"
    exit 1
}

# PIN ORDER FILE
set listed {}
set stream [open $pin_order]
set number 0
while {[gets $stream line] >= 0} {
    incr number
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 3 || [lindex $line 0] ni {south north west east}} {
        fault "$pin_order line $number is not 'edge layer name': $line"
        continue
    }
    lassign $line edge layer name
    if {[dict exists $listed $name]} {
        fault "$pin_order lists $name twice"
        continue
    }
    dict set listed $name [list $edge $layer]
}
close $stream
foreach name [dict keys $listed] {
    if {![dict exists $ports $name]} {
        fault "$pin_order lists $name, which is not a netlist port"
    }
}
foreach name [dict keys $ports] {
    if {![dict exists $listed $name]} {
        fault "netlist port $name is missing from $pin_order"
    }
}
set edge_counts {}
foreach edge {south north west east} {
    dict set edge_counts $edge [llength [lsearch -all -index 0 -exact [dict values $listed] $edge]]
}
puts "pin order $pin_order: [dict size $listed] pins ([join [lmap {edge count} $edge_counts {string cat "$edge $count"}] {, }])"

# LEF ABSTRACT
read_lef $platform/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $lef} message]} {
    fault "read_lef $lef: $message"
}
set master [[ord::get_db] findMaster renamer]
if {$master eq "NULL"} {
    puts "FAIL hand-off check of $views: no macro renamer in $lef"
    exit 1
}
if {[$master getType] ne "BLOCK"} {
    fault "macro renamer is CLASS [$master getType], BLOCK expected"
}
if {[$master getOrigin] ne "0 0"} {
    fault "macro renamer has ORIGIN [$master getOrigin], 0 0 expected"
}

set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set use [$mterm getSigType]
    if {$name in {VDD VSS} && $use in {POWER GROUND}} {
        dict set supplies $name $use
        continue
    }
    dict set lef_pins $name $mterm
}
puts "LEF $lef: [dict size $lef_pins] signal pins, supply pins [dict keys $supplies]"
foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name] || [dict get $supplies $name] ne $use} {
        fault "LEF has no supply pin $name with USE $use"
    }
}

# LIBERTY PORT TIMING
set liberty_pins {}
foreach {library file} $libraries {
    if {[catch {read_liberty $file} message]} {
        fault "read_liberty $file: $message"
    }
    dict set liberty_pins $library {}
    if {[llength [get_lib_cells -quiet $library/renamer]] != 1} {
        fault "no cell renamer in library $library of $file"
        continue
    }
    set timed {}
    foreach arcs [[get_lib_cells $library/renamer] timing_arc_sets] {
        foreach port [list [$arcs from] [$arcs to]] {
            if {$port ne "NULL"} {
                dict set timed [$port name] 1
            }
        }
    }

    # Bus ports are listed alongside their bits, so only the bits are kept.
    # A bit whose pin group is missing is still made from the bus type, so a
    # pin without timing arcs and without capacitance counts as absent.
    # write_timing_model writes the supplies as plain input pins, which are
    # skipped here like the LEF's supply pins as long as no arc uses them.
    set skipped {}
    set empty 0
    foreach port [get_lib_pins -quiet $library/renamer/*] {
        set name [get_name $port]
        set direction [get_property $port direction]
        if {[$port is_bus] || $direction in {power ground}} {
            continue
        }
        if {[dict exists $supplies $name] && ![dict exists $timed $name]} {
            lappend skipped $name
            continue
        }
        if {![dict exists $timed $name] && [get_property $port capacitance] == 0} {
            incr empty
            continue
        }
        if {$direction eq "bidirect"} {
            set direction inout
        }
        dict set liberty_pins $library $name $direction
    }
    puts "Liberty $file: [dict size [dict get $liberty_pins $library]] pins of $library/renamer,\
        [dict size $timed] with timing arcs, $empty empty pins and supply pins {$skipped} left out"
}

# PORTS AND DIRECTIONS
foreach {name direction} $ports {
    if {![dict exists $lef_pins $name]} {
        fault "LEF: netlist port $name is not a pin of macro renamer"
    } else {
        set lef_direction [string tolower [[dict get $lef_pins $name] getIoType]]
        if {$lef_direction ne $direction} {
            fault "LEF: pin $name is $lef_direction, the netlist has $direction"
        }
    }
    foreach library [dict keys $libraries] {
        set pins [dict get $liberty_pins $library]
        if {![dict exists $pins $name]} {
            fault "Liberty $library: netlist port $name is not a pin of renamer"
        } elseif {[dict get $pins $name] ne $direction} {
            fault "Liberty $library: pin $name is [dict get $pins $name], the netlist has $direction"
        }
    }
}
foreach name [dict keys $lef_pins] {
    if {![dict exists $ports $name]} {
        fault "LEF: pin $name is not a netlist port"
    }
}
foreach library [dict keys $libraries] {
    foreach name [dict keys [dict get $liberty_pins $library]] {
        if {![dict exists $ports $name]} {
            fault "Liberty $library: pin $name is not a netlist port"
        }
    }
}
puts "ports checked: [dict size $ports] against the LEF and [dict size $libraries] Liberty files"

# MACRO SIZE
# The die comes from the final database, opened as a second database so that
# it does not clash with the technology read from LEF.
set final [odb::dbDatabase_create]
if {[catch {odb::read_db $final $database} message] || [$final getChip] eq "NULL"} {
    puts "FAIL hand-off check of $views: cannot read $database"
    exit 1
}
set die [[[$final getChip] getBlock] getDieArea]
set die_units [[$final getTech] getDbUnitsPerMicron]
set lef_units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set size_text [format "%.3f x %.3f um" [expr {double($width) / $lef_units}] [expr {double($height) / $lef_units}]]
set die_text [format "%.3f x %.3f um" [expr {double([$die dx]) / $die_units}] [expr {double([$die dy]) / $die_units}]]
if {$width * $die_units != [$die dx] * $lef_units || $height * $die_units != [$die dy] * $lef_units} {
    fault "size: macro renamer is $size_text ($width x $height at $lef_units per um), the die of $database is $die_text ([$die dx] x [$die dy] at $die_units per um)"
}
puts "size: macro $size_text, die $die_text"
odb::dbDatabase_destroy $final

# PIN EDGES, LAYERS AND ORDER
# Order is west to east on the south and north edges, south to north on the
# west and east edges.
set found {south {} north {} west {} east {}}
foreach {name entry} $listed {
    if {![dict exists $lef_pins $name]} {
        continue
    }
    lassign $entry edge layer
    set edges {}
    set layers {}
    set position ""
    foreach pin [[dict get $lef_pins $name] getMPins] {
        foreach box [$pin getGeometry] {
            set shape_layer [expr {[$box isVia] ? "via [[$box getTechVia] getName]" : [[$box getTechLayer] getName]}]
            if {$shape_layer ni $layers} {
                lappend layers $shape_layer
            }
            set touches {}
            if {[$box yMin] <= 0} { lappend touches south }
            if {[$box yMax] >= $height} { lappend touches north }
            if {[$box xMin] <= 0} { lappend touches west }
            if {[$box xMax] >= $width} { lappend touches east }
            foreach side $touches {
                if {$side ni $edges} {
                    lappend edges $side
                }
            }
            if {$edge in $touches && $position eq ""} {
                set position [expr {$edge in {south north} ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
            }
        }
    }
    if {$edges ne [list $edge]} {
        fault "pin $name: touches the die edges {$edges}, renamer.pins gives $edge"
    }
    if {$layers ne [list $layer]} {
        fault "pin $name: on layer {$layers}, renamer.pins gives $layer"
    }
    if {$position ne ""} {
        dict lappend found $edge [list $name $position]
    }
}
foreach edge {south north west east} {
    set previous ""
    foreach pin [dict get $found $edge] {
        lassign $pin name position
        if {$previous ne "" && $position <= [lindex $previous 1]} {
            fault [format "order on the %s edge: %s at %.3f um is not past %s at %.3f um, which renamer.pins lists before it" \
                $edge $name [expr {$position / 2.0 / $lef_units}] [lindex $previous 0] [expr {[lindex $previous 1] / 2.0 / $lef_units}]]
        }
        set previous $pin
    }
    if {[dict get $edge_counts $edge] > 0 || [llength [dict get $found $edge]] > 0} {
        puts "$edge edge: [llength [dict get $found $edge]] of [dict get $edge_counts $edge] listed pins on that edge of the LEF"
    }
}

if {$faults} {
    puts "FAIL hand-off check of $views: $faults faults"
    exit 1
}
set placed {}
foreach {edge count} $edge_counts {
    if {$count > 0} {
        lappend placed "$count $edge"
    }
}
puts "PASS hand-off check of $views: [dict size $ports] ports in the LEF, renamer_ss and renamer_ff, [join $placed { and }] pins in order"
