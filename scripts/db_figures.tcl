# Instance, area, buffer and wire figures of a database, for run records.
read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set logic 0
set area 0.0
set hold 0
set eco_hold 0
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        continue
    }
    if {[string match *SPACER* $type] || [string match *WELLTAP* $type] || [string match "ENDCAP*" $type]} {
        continue
    }
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    incr logic
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    # The flow names its hold buffers hold*, the ECO stage eco_hold_*; its
    # eco_hold_load_buf_* drive the holding register's load enable.
    if {[string match hold* [$inst getName]]} {
        incr hold
    } elseif {[string match eco_hold_* [$inst getName]] && ![string match eco_hold_load_buf_* [$inst getName]]} {
        incr eco_hold
    }
    if {[string match ICG* [$master getName]]} {
        incr gates
    }
}

puts [format "figures: %d logic instances, %.1f um2 cell area, %d hold buffers, %d ECO hold buffers, %d clock gates" \
    $logic $area $hold $eco_hold $gates]

