# Release 1.5 by metal alone: the input stop, the clear of the pair flag and
# ID version 4. Each change takes the spares of the whole cluster nearest to
# the logic it changes, chosen by hand on the release 1.4 layout, whose cell
# names come from synthesis. The make target compares that layout with the
# release run before these edits run.

# input stop, cluster 82: the term that waited for a pair boundary reads
# high, so the stop flag and the input's ready register follow the drain
set stop_term _43832_
eco_connect spare_82_tiehi L_HI eco2_stop_high
eco_connect $stop_term A1 eco2_stop_high

# The parity register that only the old term read keeps its reset value,
# because its clock gate's enable is tied low. Scan still clocks it through
# the gate's test enable, so its chain is unchanged.
eco_connect u_parity_gate.u_cell GATE spare_82_low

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

# ID, cluster 86: a decode of read address 0x00 from the address decode's
# existing terms, then bits 0 and 1 forced low and bit 2 high for that address
set low_bits [eco_net_of _24807_ Y]
set middle_bits [eco_net_of _31846_ Y]
set high_bits [eco_net_of _24814_ X]
set address_2 [eco_net_of _24811_ B]
set address_3 [eco_net_of _24811_ A]

eco_connect spare_86_nor_0 A $address_2
eco_connect spare_86_nor_0 B $address_3
eco_connect spare_86_nor_0 Y eco2_index_low
eco_connect spare_86_nand_0 A $low_bits
eco_connect spare_86_nand_0 B $middle_bits
eco_connect spare_86_nand_0 Y eco2_id_lower
eco_connect spare_86_nand_1 A $high_bits
eco_connect spare_86_nand_1 B eco2_index_low
eco_connect spare_86_nand_1 Y eco2_id_upper
eco_connect spare_86_nor_1 A eco2_id_lower
eco_connect spare_86_nor_1 B eco2_id_upper
eco_connect spare_86_nor_1 Y eco2_id_read
eco_connect spare_86_tiehi L_HI eco2_id_high

# bit 0: a21oi with both AND inputs on the decode, a NOR of it and the
# inverted word bit
set bit_0 {u_regs.s_axil_rdata[0]$_DFF_P_}
eco_connect spare_86_inv_0 A [eco_net_of $bit_0 D]
eco_connect spare_86_inv_0 Y eco2_rdata_0_low
eco_connect spare_86_aoi A1 eco2_id_read
eco_connect spare_86_aoi A2 eco2_id_read
eco_connect spare_86_aoi B1 eco2_rdata_0_low
eco_connect spare_86_aoi Y eco2_rdata_0
eco_connect $bit_0 D eco2_rdata_0

# bit 1: o21ai with its AND input high, a NOR of the decode and the inverted
# word bit
set bit_1 {u_regs.s_axil_rdata[1]$_DFF_P_}
eco_connect spare_86_inv_1 A [eco_net_of $bit_1 D]
eco_connect spare_86_inv_1 Y eco2_rdata_1_low
eco_connect spare_86_oai A1 eco2_id_read
eco_connect spare_86_oai A2 eco2_rdata_1_low
eco_connect spare_86_oai B1 eco2_id_high
eco_connect spare_86_oai Y eco2_rdata_1
eco_connect $bit_1 D eco2_rdata_1

# bit 2: the mux selects the tie high for the decode
set bit_2 {u_regs.s_axil_rdata[2]$_DFF_P_}
eco_connect spare_86_mux A0 [eco_net_of $bit_2 D]
eco_connect spare_86_mux A1 eco2_id_high
eco_connect spare_86_mux S eco2_id_read
eco_connect spare_86_mux X eco2_rdata_2
eco_connect $bit_2 D eco2_rdata_2
