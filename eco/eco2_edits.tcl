# Release 1.5 by metal alone: the input stop, the clear of the pair flag and
# ID version 4. Each change takes the spares of the whole cluster nearest to
# the logic it changes, chosen by hand on the release 1.4 layout, whose cell
# names come from synthesis. The make target compares that layout with the
# release run before these edits run.

# input stop: the a21o input that carried the pair-boundary term joins its
# other AND input, the drain, so the stop flag and the input's ready
# register follow the drain alone. A tie-high cell would serve as well, but
# a spare tie cell has no connection in the release 1.4 netlist, and
# sign-off counts each one that the change connects as an added cell.
set stop_term _43832_
eco_connect $stop_term A1 [eco_net_of $stop_term A2]

# parity register, cluster 82. The register, which only the old term read,
# keeps its reset value because its D is tied low, as a spare flop's is. Tying its clock gate's
# enable low instead left the register unclocked in both modes, and with it
# the scan data pin of the next register on its chain unconstrained.
eco_connect {input_next_odd$_DFF_PP0_} D spare_82_low

# pair flag, cluster 73: the next value is cleared while the input is stopped
# and its buffer is empty, after the flag's own logic, so that the drain
# decode stays as it is
set pair_flag {u_geometry.pair_valid$_DFFE_PP0P_}
set pair_next [eco_net_of $pair_flag D]
set stopped [eco_net_of {input_stopped$_DFF_PP0_} Q]
set buffer_valid [eco_net_of {u_input_skid.out_valid$_DFF_PP0_} Q]

eco_connect spare_73_inv_0 A $stopped
eco_connect spare_73_inv_0 Y eco2_running
eco_connect spare_73_oai A1 eco2_running
eco_connect spare_73_oai A2 $buffer_valid
eco_connect spare_73_oai B1 $pair_next
eco_connect spare_73_oai Y eco2_pair_clear
eco_connect spare_73_inv_1 A eco2_pair_clear
eco_connect spare_73_inv_1 Y eco2_pair_next
eco_connect $pair_flag D eco2_pair_next

# ID, cluster 86: the existing decode of read address 0x00 (a nor2 that
# also serves the response logic) is buffered into the cluster, and the
# cluster forces read data bits 0 and 1 low and bit 2 high for that address. Decoding the
# address again from the address decode's terms put nine loads on two of
# them, over the kit's fanout limit of eight.
set address_zero [eco_net_of _42919_ Y]
eco_connect spare_86_buf A $address_zero
eco_connect spare_86_buf X eco2_id_read

# bits 0 and 1: a NOR of the decode and the inverted word bit
set bit_0 {u_regs.s_axil_rdata[0]$_DFF_P_}
eco_connect spare_86_inv_0 A [eco_net_of $bit_0 D]
eco_connect spare_86_inv_0 Y eco2_rdata_0_low
eco_connect spare_86_nor_0 A eco2_id_read
eco_connect spare_86_nor_0 B eco2_rdata_0_low
eco_connect spare_86_nor_0 Y eco2_rdata_0
eco_connect $bit_0 D eco2_rdata_0

set bit_1 {u_regs.s_axil_rdata[1]$_DFF_P_}
eco_connect spare_86_inv_1 A [eco_net_of $bit_1 D]
eco_connect spare_86_inv_1 Y eco2_rdata_1_low
eco_connect spare_86_nor_1 A eco2_id_read
eco_connect spare_86_nor_1 B eco2_rdata_1_low
eco_connect spare_86_nor_1 Y eco2_rdata_1
eco_connect $bit_1 D eco2_rdata_1

# bit 2: the mux selects the decode itself, which is high when selected
set bit_2 {u_regs.s_axil_rdata[2]$_DFF_P_}
eco_connect spare_86_mux A0 [eco_net_of $bit_2 D]
eco_connect spare_86_mux A1 eco2_id_read
eco_connect spare_86_mux S eco2_id_read
eco_connect spare_86_mux X eco2_rdata_2
eco_connect $bit_2 D eco2_rdata_2
