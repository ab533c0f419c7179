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

# SLOW AND FAST CORNERS
# The releases are named in full, because the RVT fast corner also has a
# later SIMPLE release whose arcs differ from the slow corner's. Both macros
# ship a typical view alone, which stands in at both corners under the
# derates of the SDC.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
            regexp {^(\w+)_(\d+)(\..*)$} $group -> kind date suffix
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_$date$suffix
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram7_64x28.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

# A constraint that names nothing stops the flow, as in placement.
if {[info commands ::sta::sta_warn_only] eq ""} {
    rename ::sta::sta_warn ::sta::sta_warn_only
    proc ::sta::sta_warn {id message} {
        if {$id in {138 349 351 354 361 363 366}} {
            utl::error STA $id $message
        }
        ::sta::sta_warn_only $id $message
    }
}
