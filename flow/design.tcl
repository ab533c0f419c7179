set block [ord::get_db_block]
read_sdc flow/renamer.sdc

# DONT USE
# The list covers every flavour of the kit, and only the loaded ones apply.
set dont_use_file [open $::env(CELL_LIST_DIR)/dont_use.txt]
set dont_use {}
foreach name [string trim [read $dont_use_file]] {
    set cells [get_lib_cells -quiet */$name]
    if {[llength $cells]} {
        lappend dont_use {*}$cells
    }
}
close $dont_use_file
set_dont_use $dont_use

# PARASITICS AND LAYERS
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
