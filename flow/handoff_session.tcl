set handoff $::env(HANDOFF_DIR)
set tag $::env(HANDOFF_CORNER)
if {![dict exists {ss slow ff fast} $tag]} {
    error "handoff: HANDOFF_CORNER is $tag, not ss or ff"
}
set corner [dict get {ss slow ff fast} $tag]

# ONE CORNER
# With both corners loaded, the fast views take the slow clock-to-output
# times, so each corner is read in a session of its own.
set asap7_platform $::env(FLOW_HOME)/platforms/asap7
set asap7_corners $corner
source $handoff/renamer_tech.tcl
read_verilog $handoff/renamer.v
link_design renamer
renamer_dont_use
read_spef -corner $corner $handoff/renamer_$tag.spef

# A constraint that names nothing stops the session, as in the flow.
if {[info commands ::sta::sta_warn_only] eq ""} {
    rename ::sta::sta_warn ::sta::sta_warn_only
    proc ::sta::sta_warn {id message} {
        if {$id in {138 349 351 354 361 363 366}} {
            utl::error STA $id $message
        }
        ::sta::sta_warn_only $id $message
    }
}

