proc give_up {message} {
    puts "FAIL hold buffers: $message"
    exit 1
}

# INPUTS
if {![info exists ::env(DESIGN_DB)] || $::env(DESIGN_DB) eq ""} {
    give_up "DESIGN_DB is not set"
}
set database $::env(DESIGN_DB)
set limit [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : 2500}]
if {![string is digit -strict $limit]} {
    give_up "HOLD_LIMIT '$limit' is not a count"
}
if {![file isfile $database] || ![file readable $database]} {
    give_up "no readable database $database"
}
if {[catch {read_db $database} message]} {
    give_up "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} {
    give_up "$database holds no placed block"
}
set dbu [$block getDbUnitsPerMicron]

# HOLD BUFFERS BY NAME
# repair_timing names its hold buffers hold*, and the release 1.2 ECO named
# its own eco_hold_*. The ECO's eco_hold_load_buf_* drive a load enable and
# are not hold buffers.
set count 0
set area 0.0
set masters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] && !([string match eco_hold_* $name] && ![string match eco_hold_load_buf_* $name])} {
        continue
    }
    set master [$inst getMaster]
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict incr masters [$master getName]
}

# REPORT
foreach {master number} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
    puts [format "hold buffers %-24s %6d" $master $number]
}
puts [format "hold buffers: %d, %.1f um2, limit %d" $count $area $limit]
if {$count > $limit} {
    puts "FAIL hold buffers of $database: $count over the limit of $limit"
    exit 1
}
puts "PASS hold buffers of $database: $count within the limit of $limit"
