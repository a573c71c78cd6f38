# Power grid of Shama-PFB

source [file join [file dirname [info script]] libraries.tcl]
set stage_start [clock milliseconds]
set_thread_count $thread_count

read_db [need_file [env_or INPUT_DB $build_dir/2_floorplan.odb]]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]

# Estimate the power at the typical corner (0.7 V) and the configuration's core_clk period
# Assumed: every flop costs 2.5 fJ a cycle (clock pin, internal power and its share of the clock tree), every other cell
# switches at 20% of the cycles with 1.5 fJ a transition, each SRAM takes PDN_SRAM_POWER_MW, and 20% is added for
# leakage and glitches.
set period_ns [env_or PDN_PERIOD_NS 0.909]
set sram_power_mw [env_or PDN_SRAM_POWER_MW 2.5]
foreach {name value} [list PDN_PERIOD_NS $period_ns PDN_SRAM_POWER_MW $sram_power_mw] {
    if {![string is double -strict $value] || $value <= 0} {
        error "$name must be a positive number, not \"$value\""
    }
}
set supply 0.7
set frequency [expr {1e9 / $period_ns}]
set flops 0
set gates 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_ENDCAP ENDCAP_PRE}} {
        continue
    } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
        incr flops
    } else {
        incr gates
    }
}
set flop_power [expr {$flops * 2.5e-15 * $frequency}]
set gate_power [expr {$gates * 0.2 * 1.5e-15 * $frequency}]
set sram_power [expr {$macros * $sram_power_mw * 1e-3}]
set power [expr {1.2 * ($flop_power + $gate_power + $sram_power)}]
set current [expr {$power / $supply}]
set density [expr {$current / $core_area}]
puts [format "power estimate %.1f mW at %.0f ps and %.2f mW an SRAM (flops %d: %.1f mW, other cells %d: %.1f mW, SRAMs %d: %.1f mW, plus 20%%), %.1f mA, %.2f W/mm2" \
    [expr {$power * 1e3}] [expr {$period_ns * 1e3}] $sram_power_mw $flops [expr {$flop_power * 1e3}] \
    $gates [expr {$gate_power * 1e3}] $macros [expr {$sram_power * 1e3}] [expr {$current * 1e3}] \
    [expr {$power / $core_area * 1e6}]]

# Read the kit's wire and via resistances (kilohm per um at the least width, kilohm a cut)
set resistance {}
set stream [open $kit_dir/setRC.tcl]
foreach line [split [read $stream] \n] {
    if {[regexp {set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> kind name value]} {
        dict set resistance $name [expr {$value * 1e3}]
    }
}
close $stream

# Take the extraction rules' values for M8 and M9, which the platform leaves out
dict set resistance M8 8.4
dict set resistance M9 8.9

proc strap_resistance {layer_name width} {
    global resistance
    set least [microns [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
    return [expr {[dict get $resistance $layer_name] * $least / $width}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# Share the drop of each net between the layers
# M5, M8 and M9 get a quarter of the budget each, and the rails and vias must fit in the rest. A strap of pitch P (one
# per net) carries the current of a band P wide, and fed from crossings a distance D apart it drops J * P * r * D^2 / 8.
set budget [expr {0.025 * $supply}]
set m5_share 0.25
set m8_share 0.25
set m9_share 0.25
set grid_step 2.16

# Rails on M1 and M2 at the cells' rail width, in parallel
set rail_width 0.018
set rail_r [expr {1.0 / (1.0 / [strap_resistance M1 $rail_width] + 1.0 / [strap_resistance M2 $rail_width])}]
set row_height 0.27

# M5: at least two straps of each net cross every SRAM to tie its M4 supply pins
set sram_width [microns [[[lindex [macro_instances] 0] getMaster] getWidth]]
set m5_pitch [snap_down [expr {$sram_width / 2}] $grid_step]

# Keep the M5 pitch of another grade when it is given
# A wider macro spaces the straps by its own width, and then the rows of a channel between macros stand up to a pitch
# from the nearest strap and are fed from one end only.
set kept_m5_pitch [env_or PDN_M5_PITCH ""]
if {$kept_m5_pitch ne ""} {
    puts [format "M5 pitch %.2f um kept, against %.2f um from the SRAM's width" $kept_m5_pitch $m5_pitch]
    set m5_pitch $kept_m5_pitch
}
set m5_width 0.12
set m5_r [strap_resistance M5 $m5_width]
set rail_drop [expr {$density * $row_height * $rail_r * $m5_pitch ** 2 / 8}]

# M8 close enough that the M5 straps between its crossings stay in their share, then twice as close at half the width
# Each SRAM draws its current through the few M5 to M8 stacks over it. With 1.6 um straps at the full pitch, sign-off's
# analysis put up to 1 mA through one stack of eight rows and read 2.2% of drop on VSS. Half the pitch at half the width
# doubles the stacks and keeps the M8 metal of each net, and the drop read 1.2%.
set m8_width 0.8
set m8_r [strap_resistance M8 $m8_width]
set m8_pitch [snap_down [expr {sqrt(8 * $m5_share * $budget / ($density * $m5_pitch * $m5_r)) / 2}] $grid_step]
set m5_drop [expr {$density * $m5_pitch * $m5_r * $m8_pitch ** 2 / 8}]

# M9 close enough for the M8 straps, and for itself between bumps
# Assumed: a bump of each net every 50 um along each M9 strap. Sign-off may feed the M9 pins over their length instead,
# which drops less.
set bump_pitch 50.0
set m9_width 1.6
set m9_r [strap_resistance M9 $m9_width]
set m9_for_m8 [expr {sqrt(8 * $m8_share * $budget / ($density * $m8_pitch * $m8_r))}]
set m9_for_m9 [expr {8 * $m9_share * $budget / ($density * $m9_r * $bump_pitch ** 2)}]
set m9_pitch [snap_down [expr {min($m9_for_m8, $m9_for_m9, $core_width / 2)}] $grid_step]

# Keep the M9 pitch of another grade when it is given
# The M9 straps are the block's supply pins, so a grade that must fit another's slot keeps its straps, which the
# top level's mesh meets. The drop of that pitch is printed below and judged by sign-off.
set kept_m9_pitch [env_or PDN_M9_PITCH ""]
if {$kept_m9_pitch ne ""} {
    puts [format "M9 pitch %.2f um kept, against %.2f um sized for the estimate" $kept_m9_pitch $m9_pitch]
    set m9_pitch $kept_m9_pitch
}
foreach {layer pitch width} [list M8 $m8_pitch $m8_width M9 $m9_pitch $m9_width] {
    if {$pitch < 2 * ($width + 1.0)} {
        error [format "%s straps would need a pitch of %.2f um, under two straps and their 1 um spacing" $layer $pitch]
    }
}
set m8_drop [expr {$density * $m8_pitch * $m8_r * $m9_pitch ** 2 / 8}]
set m9_drop [expr {$density * $m9_pitch * $m9_r * $bump_pitch ** 2 / 8}]

# Limit the rows of cuts in each M5 to M8 stack
# M6 runs east-west and the deck allows it at most 0.64 um across (M6.W.2), but a stack that fills its crossing with a
# wider M8 strap leaves a taller M6 pad (1.536 um under a 1.6 um strap). Each stack is therefore
# held to the rows that fit in 0.64 um with the 11 nm end enclosure, and a pad height that is an even multiple of the
# M6 width (M6.W.3) loses a row. The same row count on V5, V6 and V7 also keeps each V7 inside the M7 pad of the V6
# array by 11 nm at both ends (V7.M7.EN.1), which the default arrays missed by taking one row more on V7.
set stack_pitch 0.078
set stack_cut 0.032
set stack_enclosure 0.011
set m6_max_width 0.64
set stack_rows [expr {int(($m6_max_width - $stack_cut - 2 * $stack_enclosure) / $stack_pitch + 1e-6) + 1}]
proc stack_pad_nm {rows} {
    global stack_pitch stack_cut stack_enclosure
    return [expr {round(1000 * (($rows - 1) * $stack_pitch + $stack_cut + 2 * $stack_enclosure))}]
}
while {$stack_rows > 1 && [stack_pad_nm $stack_rows] % 64 == 0} {
    incr stack_rows -1
}
puts [format "M5 to M8 stacks: %d rows of cuts %.3f um apart, M6 pads %.3f um tall" \
    $stack_rows $stack_pitch [expr {[stack_pad_nm $stack_rows] / 1000.0}]]

# Vias: the M2 to M5 stack at each rail crossing and the M5 to M8 stack at each strap crossing
set rail_stack [expr {[dict get $resistance V2] + [dict get $resistance V3] + [dict get $resistance V4]}]
set rail_via_drop [expr {$density * $row_height * $m5_pitch * $rail_stack}]
set strap_stack [expr {([dict get $resistance V5] + [dict get $resistance V6] + [dict get $resistance V7]) / $stack_rows}]
set strap_via_drop [expr {$density * $m5_pitch * $m8_pitch * $strap_stack}]

# The stacks over an SRAM carry its whole current, so the larger of the two stack drops counts
set sram_height [microns [[[lindex [macro_instances] 0] getMaster] getHeight]]
set sram_stacks [expr {max(1, int($sram_width / $m5_pitch)) * max(1, int($sram_height / $m8_pitch))}]
set sram_via_drop [expr {1.2 * $sram_power / $macros / $supply / $sram_stacks * $strap_stack}]
set stack_drop [expr {max($strap_via_drop, $sram_via_drop)}]

puts "grid of each net, estimated drop"
puts [format "  M1/M2 rails  %.3f um             %6.2f mV" $rail_width [expr {$rail_drop * 1e3}]]
puts [format "  M5 straps    %.3f um every %6.2f %6.2f mV" $m5_width $m5_pitch [expr {$m5_drop * 1e3}]]
puts [format "  M8 straps    %.3f um every %6.2f %6.2f mV" $m8_width $m8_pitch [expr {$m8_drop * 1e3}]]
puts [format "  M9 straps    %.3f um every %6.2f %6.2f mV (bumps %.0f um apart)" $m9_width $m9_pitch [expr {$m9_drop * 1e3}] $bump_pitch]
puts [format "  vias                             %6.2f mV (%d stacks of each net over an SRAM, %.2f mV there)" \
    [expr {($rail_via_drop + $stack_drop) * 1e3}] $sram_stacks [expr {$sram_via_drop * 1e3}]]
set total_drop [expr {$rail_drop + $m5_drop + $m8_drop + $m9_drop + $rail_via_drop + $stack_drop}]
puts [format "  total %.2f mV of %.2f mV (%.2f%% of %.2f V)" [expr {$total_drop * 1e3}] [expr {$budget * 1e3}] \
    [expr {100 * $total_drop / $supply}] $supply]
if {$total_drop > $budget} {
    error "the grid misses the drop budget"
}

# Connect the supply pins of every cell and macro
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, M5 straps, and the M8 and M9 mesh whose M9 straps are the block's supply pins
# M6 and M7 carry only the via stacks between M5 and M8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
    -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
    -spacing [expr {$m8_pitch / 2 - $m8_width}] -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
    -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the cuts of the upper stacks as the deck needs (V6 at 0.078 um, V8 at 0.114 um)
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_pitch -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: the core's M5 straps cross their M4 supply pins
set sram_masters [lsort -unique [lmap macro [macro_instances] {[$macro getMaster] getName}]]
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check each net and count the SRAM supply pins that reach the grid
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
set tied 0
set supply_pins 0
foreach macro [macro_instances] {
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        incr supply_pins
        if {[$iterm getNet] ne "NULL"} {
            incr tied
        }
    }
}
puts "SRAM supply pins on a net: $tied of $supply_pins"
if {$tied != $supply_pins} {
    error "SRAM supply pins left unconnected"
}

set output [env_or OUTPUT_DB $build_dir/2_pdn.odb]
file mkdir [file dirname $output]
write_db $output
puts "wrote $output"
stage_done pdn $stage_start
