# Constraint check on a netlist

source [file join [file dirname [info script]] .. flow libraries.tcl]

set mode [need_env MODE]
set sdc [need_file [need_env SDC]]
set report_dir [need_env REPORT_DIR]
file mkdir $report_dir

# Read the netlist
read_layout_libraries
read_timing_libraries SS
read_verilog [need_file [need_env NETLIST]]
link_design $design_top

# Read the constraints between markers
puts "sdc check: reading $sdc"
read_sdc $sdc
puts "sdc check: read done"

# List the gaps in the constraints
check_setup -verbose > $report_dir/check_setup_$mode.txt

# Report the clocks and a few paths
report_clock_properties > $report_dir/clocks_$mode.txt
report_checks -group_path_count 3 -format end > $report_dir/paths_$mode.txt
report_checks -path_delay min -group_path_count 3 -format end >> $report_dir/paths_$mode.txt
puts "sdc check: $mode reports in $report_dir"
