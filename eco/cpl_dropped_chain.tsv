# Place of the ECO flop in the scan chain list of release 1.1, read by eco/chain_insert.py.
flop	before
spare_cell_9_7_flop	u_host_if.unit_write_data\[13\]$_DFFE_PP_
