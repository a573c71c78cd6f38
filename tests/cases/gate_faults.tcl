# Faulty copies of a layout with gated SRAM clocks

source [file join [file dirname [info script]] .. .. flow libraries.tcl]

read_db [need_file [need_env INPUT_DB]]
set block [ord::get_db_block]
set path [need_env SRAM_CLOCK_GATE]
set fault [need_env FAULT]
set macro [lindex [macro_instances] 0]
if {$macro eq ""} {
    error "no macro in [need_env INPUT_DB]"
}
set gate [sram_gate_of $macro $path]
set clock_iterm [$macro findITerm clk]
set leaf [[net_driver [$clock_iterm getNet]] getInst]

switch $fault {
    none {}
    bypass {
        # Feed the first macro's leaf buffer from the ungated net that clocks its gate
        set input [input_iterm $leaf]
        set ungated [[$gate findITerm CLK] getNet]
        $input disconnect
        $input connect $ungated
        puts "fault bypass: [$leaf getName] fed from [$ungated getName], past [$gate getName]"
    }
    no_leaf {
        # Drive the first macro's clock pin from its gate, without the leaf buffer
        set gated [[$gate findITerm GCLK] getNet]
        $clock_iterm disconnect
        $clock_iterm connect $gated
        puts "fault no_leaf: [$macro getName]/clk on [$gated getName]"
    }
    default {
        error "unknown fault $fault"
    }
}

# Check each macro's clock path
if {[catch {check_sram_clock_gates $path} result]} {
    puts "gate check: FAIL, $result"
    exit 1
}
puts "gate check: pass, [llength $result] macros clocked through their own gates"
