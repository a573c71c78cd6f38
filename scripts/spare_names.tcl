# Spare register names

source [file join [file dirname [info script]] .. flow libraries.tcl]
source [file join [file dirname [info script]] register_names.tcl]

# The check runs twice: on the placement, which lists the spare registers that the spare stage created, and on
# the final layout against that list. A later stage can rename a cell, so the list must come from the placement.
set step [need_env STEP]
if {$step ni {placement final}} {
    error "STEP is placement or final, not $step"
}
set spare_list [need_env SPARE_LIST]
read_db [need_file [need_env INPUT_DB]]
set block [ord::get_db_block]
set faults {}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [regexp {^(DFF|SDF)} [$master getName]]}]
}

proc signal_inputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK}} {
            lappend found $iterm
        }
    }
    return $found
}

# Return the inputs of a spare that are off its group's tie net, as pin and net
proc untied_inputs {inst group} {
    set tie_net spare_g${group}_tie_net
    set found {}
    foreach iterm [signal_inputs $inst] {
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        if {$net_name ne $tie_net} {
            lappend found "[[$iterm getMTerm] getName] on $net_name"
        }
    }
    return $found
}

proc spare_registers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [is_register $inst]} {
            lappend found $inst
        }
    }
    return $found
}

proc first_few {items} {
    set more [expr {[llength $items] > 3 ? " and [expr {[llength $items] - 3}] more" : ""}]
    return "[join [lrange $items 0 2] {, }]$more"
}

if {$step eq "placement"} {
    # Count the instances of the synthesized netlist and find any named spare_*
    set netlist [need_file [need_env SYNTH_NETLIST]]
    set stream [open $netlist]
    set instances 0
    set named {}
    while {[gets $stream line] >= 0} {
        if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master name]} continue
        if {$master in {module macromodule primitive}} continue
        incr instances
        if {[string match spare_* [string trimleft $name \\]]} {
            lappend named [string trimleft $name \\]
        }
    }
    close $stream
    puts "synthesized netlist: $instances instances, [llength $named] named spare_*"
    if {!$instances} {
        lappend faults "no instance read from $netlist"
    }
    if {[llength $named]} {
        lappend faults "synthesis named [llength $named] instances spare_*: [first_few $named]"
    }

    # List the spare registers of the placement, each with every input on its group's tie net
    set listed {}
    foreach inst [spare_registers] {
        set name [$inst getName]
        if {![regexp {^spare_g(0|[1-9][0-9]*)_[a-z0-9]+_[0-9]+$} $name -> group]} {
            lappend faults "$name does not read as spare_g<group>_<kind>_<n>"
            continue
        }
        set untied [untied_inputs $inst $group]
        if {[llength $untied] || ![llength [signal_inputs $inst]]} {
            lappend faults "$name is not a spare stage cell, with [first_few $untied]"
            continue
        }
        lappend listed "$name [[$inst getMaster] getName]"
    }
    if {![llength $listed]} {
        lappend faults "no spare register in the placement"
    }
    file mkdir [file dirname $spare_list]
    set stream [open $spare_list w]
    puts $stream [join [lsort $listed] "\n"]
    close $stream
    puts "spare registers of the placement: [llength $listed], listed in $spare_list"

    if {[llength $faults]} {
        puts "spare names: FAIL, [join $faults {, }]"
        exit 1
    }
    puts "spare names: placement pass, [llength $listed] spare registers and none from synthesis"
    exit 0
}

# Read the spare stage's list
set stream [open [need_file $spare_list]]
set placed {}
foreach line [split [string trim [read $stream]] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] != 2} {
        error "$spare_list has a line that is not a name and a cell: $line"
    }
    dict set placed {*}$words
}
close $stream
if {![dict size $placed]} {
    error "$spare_list lists no spare register"
}

# Read the spares in use from the spare census, where a metal-only change has used some
set in_use {}
set census [env_or SPARE_CENSUS ""]
if {$census ne ""} {
    set stream [open [need_file $census]]
    set lines [split [read $stream] "\n"]
    close $stream
    set start [lsearch -exact $lines "spares in use"]
    if {$start < 0 || ![string match "group kind *" [string trim [lindex $lines [expr {$start + 1}]]]]} {
        error "$census has no list of spares in use"
    }
    foreach line [lrange $lines [expr {$start + 2}] end] {
        if {[string trim $line] in {"" none}} break
        if {![regexp {^\s*(\d+)\s+([a-z0-9]+_[0-9]+)\s} $line -> group kind]} {
            error "$census has a line of spares in use that does not read: $line"
        }
        dict set in_use spare_g${group}_$kind 1
    }
    puts "spare census: [dict size $in_use] spares in use"
}

# Read the chain order, every cell of which must be in the layout
set chain_order [need_file [need_env SCAN_ORDER]]
set stream [open $chain_order]
set header [gets $stream]
if {$header ne "chain position cell domain inverted"} {
    error "$chain_order does not begin with its header line"
}
set on_chain {}
set missing {}
while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] != 5 || ![string is integer -strict [lindex $words 0]]} {
        error "$chain_order has a line that does not read: $line"
    }
    lassign $words chain position cell
    dict set on_chain $cell "chain $chain position $position"
    if {[$block findInst $cell] eq "NULL"} {
        lappend missing $cell
    }
}
close $stream
puts "chain order: [dict size $on_chain] cells"
if {![dict size $on_chain]} {
    lappend faults "no cell in $chain_order"
}

# Check each spare register of the final layout against the list, its tie net and the chains
set checked 0
foreach inst [spare_registers] {
    set name [$inst getName]
    incr checked
    if {![dict exists $placed $name]} {
        lappend faults "$name ([[$inst getMaster] getName]) was not placed by the spare stage"
        continue
    }
    if {[dict exists $on_chain $name]} {
        lappend faults "spare $name is on [dict get $on_chain $name]"
    }
    if {[dict exists $in_use $name]} continue
    regexp {^spare_g(\d+)_} $name -> group
    set untied [untied_inputs $inst $group]
    if {[llength $untied]} {
        lappend faults "spare $name is not in use but has [first_few $untied]"
    }
}
puts "spare registers of the final layout: $checked, of [dict size $placed] that the spare stage placed"

# Find the flag register under its own name, as synthesis wrote it
set flag [need_env FLAG_REGISTER]
set matches [instances_of_register $block $flag]
if {[llength $matches] != 1} {
    lappend faults "[llength $matches] instances named $flag in the layout, not one"
} else {
    set inst [lindex $matches 0]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![is_register $inst]} {
        lappend faults "$name is a $master, not a register"
    } elseif {![dict exists $on_chain $name]} {
        lappend faults "$name ($master) is on no scan chain"
    } else {
        puts "flag register: $name ($master) on [dict get $on_chain $name]"
    }
}

if {[llength $missing]} {
    lappend faults "the chain order names [llength $missing] cells that are not in the layout: [first_few $missing]"
}

if {[llength $faults]} {
    puts "spare names: FAIL, [join $faults {, }]"
    exit 1
}
puts "spare names: pass, $checked spare registers all placed by the spare stage and off the chains, $flag on a chain"
exit 0
