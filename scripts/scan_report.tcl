# Scan chain report of a finished layout

source [file join [file dirname [info script]] .. flow libraries.tcl]

read_db [need_file [need_env INPUT_DB]]
set chain_count [env_or SCAN_CHAINS 16]

# Trace the chains as the layout has them
# A spare flop that a metal change put into a chain is traced as any scan flop. The tracer fails on a chain
# that does not reach its scan_in, on a flop in two chains, on unbalanced chains and on a change of clock domain
# without a lockup latch.
set chains [trace_scan_chains $chain_count]
puts "traced $chain_count chains"

# Write the report and the order file in the stitching stage's format
# The report keeps the stitching stage's format, which the scan shift and the hand-off read. That stage's
# script is not shared, so that the released layouts' stage inputs stay as they were.
set report [need_env SCAN_REPORT]
set order_file [file rootname $report]_order.txt
file mkdir [file dirname $report]
set stream [open $report w]
set order_stream [open $order_file w]
puts $stream [format "%-6s %-7s %-9s %-8s %-60s %s" chain length inverted lockups \
    "first flop (at scan_in)" "last flop (at scan_out)"]
puts $order_stream "chain position cell domain inverted"
set lengths {}
set flop_count 0
set latch_count 0
dict for {c chain} $chains {
    lassign $chain elements inverted
    set cells [lmap element $elements { expr {[lindex $element 1] eq "latch" ? [continue] : [lindex $element 0]} }]
    set lockups [lmap element $elements {
        expr {[lindex $element 1] eq "latch" ? [[lindex $element 0] getName] : [continue]}
    }]
    lappend lengths [llength $cells]
    incr flop_count [llength $cells]
    incr latch_count [llength $lockups]
    puts $stream [format "%-6d %-7d %-9s %-8d %-60s %s" $c [llength $cells] [expr {$inverted ? "yes" : "no"}] \
        [llength $lockups] [[lindex $cells 0] getName] [[lindex $cells end] getName]]
    set position 0
    foreach element $elements {
        lassign $element inst domain element_inverted
        if {$domain eq "latch"} {
            puts $order_stream [format "%d - %s %s %d" $c [$inst getName] $domain $element_inverted]
            continue
        }
        puts $order_stream [format "%d %d %s %s %d" $c $position [$inst getName] $domain $element_inverted]
        incr position
    }
}
close $order_stream

# List the spare flops that a chain holds
set spares_in_chains {}
dict for {c chain} $chains {
    foreach element [lindex $chain 0] {
        set name [[lindex $element 0] getName]
        if {[string match spare_* $name]} {
            lappend spares_in_chains "$name (chain $c)"
        }
    }
}

puts $stream ""
puts $stream "[llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
 $flop_count scan flops, $latch_count lockup latches"
puts $stream "Each scan flop takes SI from the QN of the flop before it, so the bit is inverted at every flop."
puts $stream "The reset synchronizers are not scanned and end no chain."
if {[llength $spares_in_chains]} {
    puts $stream "Spare flops in use in the chains: [join $spares_in_chains {, }]."
}
close $stream
puts "wrote $report and $order_file"
