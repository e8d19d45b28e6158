# Nets of the release 1.1 routed database that the STATUS.cpl_dropped change reads, by the name that
# eco/cpl_dropped_spares.tsv uses. Each is found at a pin of a named register where one exists, else by its name in
# the 1.1 database together with the driver it must have there, so that a different start database stops the stage.
# Sign-off's equivalence check proves the function against the patched RTL's netlist, and the scan shift
# simulation the chain through the new flop.
name	how	where	driver
unit_write_data_4_n	pin	u_host_if.unit_write_data\[4\]$_DFFE_PP_/QN	SDFHx1_ASAP7_75t_L/QN
unknown_set	pin	u_regs.increment_q\[5\]$_SDFF_PN0_/D	NOR2x1_ASAP7_75t_R/Y
read_data_4_old	pin	u_regs.core_read_data\[4\]$_SDFFE_PN0P_/D	AOI211x1_ASAP7_75t_R/Y
core_reset	net	net15210	BUFx3_ASAP7_75t_L/Y
address_not_status	net	_34861_	OR3x1_ASAP7_75t_R/Y
not_local_write	net	_35303_	OR3x1_ASAP7_75t_R/Y
decode	net	_34697_	NOR2x1_ASAP7_75t_R/Y
scan_in_previous	pin	u_host_if.unit_write_data\[13\]$_DFFE_PP_/SI	SDFHx1_ASAP7_75t_L/QN
scan_enable	pin	u_host_if.unit_write_data\[13\]$_DFFE_PP_/SE	BUFx16f_ASAP7_75t_R/Y
