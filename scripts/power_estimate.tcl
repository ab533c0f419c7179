# Power of a placed or routed database on the workload, before routing.
# It follows the sign-off's power check, with the same typical libraries,
# port loads and activity, but estimates the wires from placement.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set database $::env(POWER_DB)
set activity $::env(POWER_ACTIVITY)
set table $::env(POWER_TABLE)

# TYPICAL CORNER
foreach vt {RVT LVT SLVT} {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
        regexp {^(\w+)_(\d+)(\..*)$} $group -> kind date suffix
        read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}_TT_nldm_$date$suffix
    }
}
foreach macro_lib $::env(POWER_MACRO_LIBS) {
    read_liberty $macro_lib
}
read_db $database

# WIRES AND PORTS
# A routed database brings its extracted parasitics, any other is estimated
# from placement.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set_load 0.004 [all_outputs]

# ACTIVITY
namespace eval ::so {}
source $activity

set output [open $table w]
set unannotated 0
puts $output "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    puts $output [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
        {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            if {$unannotated < 10} {
                puts "power_estimate: no activity on [get_full_name $pin]"
            }
            incr unannotated
        }
    }
}
close $output
puts "power_estimate: $unannotated pins without simulated activity"
if {$unannotated} {
    error "power_estimate: $unannotated pins have no activity from the workload"
}
