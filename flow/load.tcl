set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x28.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Slow corner only up to placement. Both macros ship a typical view alone.
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $lib_dir/fakeram7_64x28.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# OpenSTA only warns when an SDC names nothing, so those warnings are raised
# to errors here to stop the flow on a stale constraint.
if {[info commands ::sta::sta_warn_only] eq ""} {
    rename ::sta::sta_warn ::sta::sta_warn_only
    proc ::sta::sta_warn {id message} {
        if {$id in {138 349 351 354 361 363 366}} {
            utl::error STA $id $message
        }
        ::sta::sta_warn_only $id $message
    }
}

