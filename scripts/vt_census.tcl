# Vt census check

source [file join [file dirname [info script]] .. flow libraries.tcl]

# Read the final layout
read_db [need_file [env_or INPUT_DB $build_dir/6_final.odb]]

# Count every standard cell but taps, end caps, fill and decap
set slvt_cap [env_or SLVT_MAX_PCT 35]
set rvt_floor [env_or RVT_MIN_PCT 30]
set shares [report_vt_census]
set failed 0
if {[dict get $shares SL] > $slvt_cap} {
    puts [format "FAIL SLVT %.1f%% over %s%%" [dict get $shares SL] $slvt_cap]
    set failed 1
}
if {[dict get $shares R] < $rvt_floor} {
    puts [format "FAIL RVT %.1f%% under %s%%" [dict get $shares R] $rvt_floor]
    set failed 1
}
if {$failed} {
    puts "vt census: FAIL"
    exit 1
}
puts [format "vt census: pass (SLVT at most %s%%, RVT at least %s%%)" $slvt_cap $rvt_floor]
