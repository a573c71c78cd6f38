# Liberty view read-back

set liberty $::env(LIBERTY)
set report $::env(REPORT_FILE)

# Read the view
read_liberty $liberty
set cells [get_lib_cells */$::env(CELL)]
if {[llength $cells] != 1} {
    puts "read-back: FAIL, [llength $cells] cells named $::env(CELL) in $liberty"
    exit 1
}

# List every port bit with its direction
set stream [open $report w]
set count 0
foreach pin [get_lib_pins -of_objects $cells] {
    puts $stream "[get_property $pin name] [get_property $pin direction]"
    incr count
}
close $stream
puts "read-back: $count port bits of $::env(CELL) from $liberty"
