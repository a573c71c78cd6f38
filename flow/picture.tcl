# Picture of a layout

source [file join [file dirname [info script]] libraries.tcl]

read_layout_libraries
read_def [need_file [need_env DEF]]
set image [need_env IMAGE]

# Draw cells and macros without the supply wiring, which this session drops and never writes
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
file delete $image
save_image -resolution [env_or IMAGE_RESOLUTION 0.2] $image
if {![file exists $image]} {
    error "no picture written to $image"
}
puts "wrote $image"
