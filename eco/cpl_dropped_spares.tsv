# STATUS.cpl_dropped on the spare cells of release 1.1, read by eco/metal_eco.tcl.
# One row a pin: instance, pin, net. A net written as "new:NAME" is created. The nets of the 1.1 database that
# the change taps are listed in eco/cpl_dropped_taps.tsv with the driver each must have.
#
# Logic (reset is the synchronized core reset, high in reset; the flop stores the bit and gives its complement):
#   live      = NOR2(reset, cpl_dropped_n)                = cpl_dropped and not reset
#   wdata4    = INV(unit_write_data[4].QN)
#   status_wr = NOR2(address_not_status, not_local_write) = a register write to STATUS (0x004)
#   keep      = NAND2(wdata4, status_wr)                  = no W1C of bit 4
#   next      = AO21(live, keep, unknown_set)             = unknown_set or (live and keep)
#   not_dec   = INV(decode)
#   status_rd = NOR2(address_not_status, not_dec)         = core_state is DECODE and the address is STATUS
#   read4     = AO21(live, status_rd, read4_old)          = read data bit 4 with STATUS bit 4 ORed in
# unknown_set is stat_unknown and not reset, the D input of the UNKNOWN_CPL increment register, so the bit and the
# counter take the same edge. In DECODE with the STATUS address the frozen read mux gives 0 in bit 4, so ORing the
# term in leaves every other address as it was.
#
# The new flop joins scan chain 9 between unit_write_data[10] and unit_write_data[13], which share its clock
# leaf, and takes their scan enable; eco/cpl_dropped_chain.tsv gives its place in the chain list.
instance	pin	net
spare_cell_9_7_flop	D	new:eco_cpl_dropped_next
spare_cell_9_7_flop	QN	new:eco_cpl_dropped_n
spare_cell_9_7_nor2	A	core_reset
spare_cell_9_7_nor2	B	new:eco_cpl_dropped_n
spare_cell_9_7_nor2	Y	new:eco_cpl_dropped_live
spare_cell_9_7_inv0	A	unit_write_data_4_n
spare_cell_9_7_inv0	Y	new:eco_write_data_4
spare_cell_9_6_nor2	A	address_not_status
spare_cell_9_6_nor2	B	not_local_write
spare_cell_9_6_nor2	Y	new:eco_status_write
spare_cell_9_7_nand2	A	new:eco_write_data_4
spare_cell_9_7_nand2	B	new:eco_status_write
spare_cell_9_7_nand2	Y	new:eco_cpl_dropped_keep
spare_cell_9_7_ao21	A1	new:eco_cpl_dropped_live
spare_cell_9_7_ao21	A2	new:eco_cpl_dropped_keep
spare_cell_9_7_ao21	B	unknown_set
spare_cell_9_7_ao21	Y	new:eco_cpl_dropped_next
spare_cell_9_7_inv1	A	decode
spare_cell_9_7_inv1	Y	new:eco_not_decode
spare_cell_10_7_nor2	A	address_not_status
spare_cell_10_7_nor2	B	new:eco_not_decode
spare_cell_10_7_nor2	Y	new:eco_status_read
spare_cell_10_7_ao21	A1	new:eco_cpl_dropped_live
spare_cell_10_7_ao21	A2	new:eco_status_read
spare_cell_10_7_ao21	B	read_data_4_old
spare_cell_10_7_ao21	Y	new:eco_read_data_4
u_regs.core_read_data\[4\]$_SDFFE_PN0P_	D	new:eco_read_data_4
spare_cell_9_7_flop	SI	scan_in_previous
spare_cell_9_7_flop	SE	scan_enable
u_host_if.unit_write_data\[13\]$_DFFE_PP_	SI	new:eco_cpl_dropped_n
