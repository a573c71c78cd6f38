# Netlist of a Shama-PFB layout

source [file join [file dirname [info script]] libraries.tcl]
set stage_start [clock milliseconds]
set_thread_count $thread_count

read_db [need_file [env_or INPUT_DB $build_dir/3_place.odb]]

# Leave out taps, end caps, fill and decaps, which carry no logic
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
puts "left out of the netlist: [join $physical {, }]"

set output [need_env OUTPUT_NETLIST]
file mkdir [file dirname $output]
write_verilog -remove_cells $physical $output
puts "wrote $output"
stage_done write_netlist $stage_start
