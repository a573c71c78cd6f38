# Edits that are not metal-only

# Make the rehearsal's change, then resize or move the load that it moved, or leave a spare's output without a load
source [file join [file dirname [info script]] .. .. eco spare_rehearsal.tcl]
set fault [need_env FAULT]
set inst [find_cell $load_name]
switch $fault {
    resize {
        set master_name [regsub {x[0-9]+_} [[$inst getMaster] getName] x4_]
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL" || $master_name eq [[$inst getMaster] getName]} {
            error "no larger twin $master_name of [[$inst getMaster] getName]"
        }
        $inst swapMaster $master
        puts "fault: $load_name resized to $master_name"
    }
    move {
        # Move it by one site, as a legalizer would
        lassign [$inst getLocation] x y
        set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
        $inst setLocation [expr {$x + $site}] $y
        puts [format "fault: %s moved by %.3f um" $load_name [microns $site]]
    }
    open_output {
        # Connect one more spare's output to a new net and nothing else
        set spare [take_spare buf {*}[center $inst]]
        connect_spare_output $spare rehearsal_net_open
    }
    default {
        error "FAULT is resize, move or open_output, not $fault"
    }
}
