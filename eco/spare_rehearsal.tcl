# Spare inverter pair on a register-file net

# Name the driver and the load to move
# The register file's write_performed flag drives four loads in the first macro channel, all within 7 um of
# spare group 53. Its AND2 load goes behind two inverters of the nearest group, which keeps the function and adds
# two gate delays and the detour to that path.
set driver_name {u_regs.write_performed$_DFF_P_}
set load_name _22090_
set load_pin A

# Find the net and check the load and the reach of the group
set driver [find_cell $driver_name]
set net [[find_pin $driver QN] getNet]
if {$net eq "NULL"} {
    error "$driver_name/QN has no net"
}
set net_name [$net getName]
set load [find_cell $load_name]
if {[[find_pin $load $load_pin] getNet] ne $net} {
    error "$load_name/$load_pin is not on $net_name"
}
lassign [center $load] load_x load_y
puts [format "rehearsal: %s/QN drives %s with %d pins, load %s/%s (%s) at (%.2f, %.2f) um" $driver_name $net_name \
    [llength [$net getITerms]] $load_name $load_pin [[$load getMaster] getName] $load_x $load_y]

# Take the pair from the group nearest the load
set first [take_spare inv_0 $load_x $load_y]
set second [take_spare inv_1 {*}[center [find_cell $first]]]
set group [spare_group $first]
if {[spare_group $second] ne $group} {
    error "$first and $second belong to different groups"
}
lassign [group_centre $group] group_x group_y
foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [center [$iterm getInst]] x y
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    puts [format "rehearsal: load %s/%s %.2f um from group %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        $distance $group]
    if {$distance > 20.0} {
        error "a load of $net_name is beyond the 20 um reach of group $group"
    }
}

# Put the pair between the net and the load
connect_spare_input $first A $net_name
connect_spare_output $first rehearsal_net_0
connect_spare_input $second A rehearsal_net_0
connect_spare_output $second rehearsal_net_1
move_load $load_name $load_pin rehearsal_net_1
puts [format "rehearsal: %s/%s now on rehearsal_net_1, behind %s and %s of group %s at (%.2f, %.2f) um" \
    $load_name $load_pin $first $second $group $group_x $group_y]
