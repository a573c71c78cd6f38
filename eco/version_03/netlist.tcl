# Version 0x03 by metal: the input gap flag in spare cells

# Find a net by the cell pin that drives it
proc driven_by {cell pin} {
    set net [[find_pin [find_cell $cell] $pin] getNet]
    if {$net eq "NULL"} {
        error "$cell/$pin drives no net"
    }
    return [$net getName]
}

# Check that a load still sits on the net that the change expects
proc expect_load {cell pin net_name} {
    set net [[find_pin [find_cell $cell] $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
        error "$cell/$pin is not on $net_name"
    }
}

# Name the nets that the change taps
# Each is the release's own net for the term, so no new logic repeats what the layout already has. The flop
# outputs are inverted, since the scan flops have only QN.
set valid_e7_n [driven_by {u_dft8.valid_e7$_DFF_P_} QN]
set running [driven_by _22083_ Y]
set write_data_17_n [driven_by {u_regs.write_data[17]$_DFF_P_} QN]
set write_strobe_2_n [driven_by {u_regs.write_strobe[2]$_DFF_P_} QN]
set clear_take_n [driven_by rebuffer1256 Y]
set core_reset [driven_by rebuffer2817 Y]
set status_select_n [driven_by _22508_ Y]
set id_select [driven_by rebuffer1269 Y]
set read_17_term [driven_by _22733_ Y]
set read_8_term [driven_by _22683_ Y]
expect_load _22734_ A2 $read_17_term
expect_load _22707_ A2 $read_8_term
puts "version 0x03: valid_e7_n $valid_e7_n, running $running, write_data_17_n $write_data_17_n,\
    write_strobe_2_n $write_strobe_2_n, clear_take_n $clear_take_n, core_reset $core_reset,\
    status_select_n $status_select_n, id_select $id_select"

# Name the scan hop that the flag takes over
# Chain 5 runs from u_dft8.x0_e7[2] through a hold buffer to a pack slot flop of subcarrier 2, both on core_clk,
# beside the flag's group. The flag takes the hop's end and drives the pack slot flop's SI itself.
set hop_load {subcarrier[2].u_subcarrier.pack[3].slot_value[30]$_DFF_P_}
set hop_net [[find_pin [find_cell $hop_load] SI] getNet]
set scan_enable [[find_pin [find_cell $hop_load] SE] getNet]
set hop_driver [net_driver $hop_net]
if {$hop_driver eq "" || [[$hop_driver getInst] getName] ne "hold9774"} {
    error "$hop_load/SI is not behind hold9774"
}
set hop_net [$hop_net getName]
set scan_enable [$scan_enable getName]

# Take the spares
# Group 57 stands beside the block sequence's E7 registers, and group 51 beside the register file's write data
# and read multiplexer. Group 50 gives the second XOR.
set flag [use_spare [need_env FLAG_SPARE]]
set set_gate [use_spare spare_g57_nand2_0]
set flag_inverter [use_spare spare_g57_inv_0]
set hold_gate [use_spare spare_g57_nand2_1]
set next_gate [use_spare spare_g57_oai22_0]
set flag_repeater [use_spare spare_g57_buf_0]
set clear_bits_gate [use_spare spare_g51_nor2_0]
set clear_take_inverter [use_spare spare_g51_inv_0]
set clear_gate [use_spare spare_g51_nand2_0]
set clear_repeater [use_spare spare_g51_buf_0]
set status_gate [use_spare spare_g51_nor2_1]
set read_17_gate [use_spare spare_g51_xor2_0]
set read_8_gate [use_spare spare_g50_xor2_0]

# Make the set term, an empty slot of a running sequence
connect_spare_input $set_gate A $valid_e7_n
connect_spare_input $set_gate B $running
connect_spare_output $set_gate v03_gap_set_n

# Make the clear term from the held write data and the core's take of the request
connect_spare_input $clear_bits_gate A $write_data_17_n
connect_spare_input $clear_bits_gate B $write_strobe_2_n
connect_spare_output $clear_bits_gate v03_gap_clear_bits
connect_spare_input $clear_take_inverter A $clear_take_n
connect_spare_output $clear_take_inverter v03_clear_take
connect_spare_input $clear_gate A v03_clear_take
connect_spare_input $clear_gate B v03_gap_clear_bits
connect_spare_output $clear_gate v03_gap_clear_n
connect_spare_input $clear_repeater A v03_gap_clear_n
connect_spare_output $clear_repeater v03_gap_clear_n_far

# Make the flag's next state, held while no clear comes, and cleared by the core reset
# The OAI22 gives ~((reset | set_n) & (reset | hold_n)), which is ~reset & (set | hold).
connect_spare_output $flag v03_gap_flag_n
connect_spare_input $flag_inverter A v03_gap_flag_n
connect_spare_output $flag_inverter v03_gap_flag
connect_spare_input $hold_gate A v03_gap_flag
connect_spare_input $hold_gate B v03_gap_clear_n_far
connect_spare_output $hold_gate v03_gap_hold_n
connect_spare_input $next_gate A1 $core_reset
connect_spare_input $next_gate A2 v03_gap_set_n
connect_spare_input $next_gate B1 $core_reset
connect_spare_input $next_gate B2 v03_gap_hold_n
connect_spare_output $next_gate v03_gap_next
connect_spare_input $flag D v03_gap_next

# Join the scan chain
connect_spare_input $flag SE $scan_enable
connect_spare_input $flag SI $hop_net
move_load $hop_load SI v03_gap_flag_n

# Read the flag in STATUS bit 17 and version 0x03 in ID bit 8
# With the register selected the old term of the bit is zero, so an XOR adds the new term as an OR would.
connect_spare_input $flag_repeater A v03_gap_flag_n
connect_spare_output $flag_repeater v03_gap_flag_n_far
connect_spare_input $status_gate A $status_select_n
connect_spare_input $status_gate B v03_gap_flag_n_far
connect_spare_output $status_gate v03_status_gap
connect_spare_input $read_17_gate A $read_17_term
connect_spare_input $read_17_gate B v03_status_gap
connect_spare_output $read_17_gate v03_read_data_17
move_load _22734_ A2 v03_read_data_17
connect_spare_input $read_8_gate A $read_8_term
connect_spare_input $read_8_gate B $id_select
connect_spare_output $read_8_gate v03_read_data_8
move_load _22707_ A2 v03_read_data_8
