First placement of the full design
==================================

The first synthesis of the RTL at ``OUTSTANDING_DEPTH`` 48 gave 52,588 cells (13,930 um2 with the
macros, 8,668 flops). The scan swap turned 8,623 flops into SDFH and kept 37 off the chains (clock
controllers and synchronizer first stages). The floorplan came out at 202.176 x 133.920 um of core,
206.496 x 138.240 um of die, at 54.2% utilization of the scan netlist.

Supply check at global placement
--------------------------------

The global placement stage stopped in its own check::

    unconnected supply pin place15098/VSS
    Error: gpl.tcl, 21 unconnected supply

The timing-driven placer inserts buffers, and the global connection rules are not kept in the
database, so the new cells had no supply nets. Every stage that adds cells now sources
``flow/supply.tcl`` before it writes its database. Before legalization the grid is checked with
``check_power_grid -floorplanning``, since unplaced cells are not yet on the rails.

Reset to output bound
---------------------

The reset inputs were bounded to 1 ns to everything, which includes the handshake outputs that a
reset forces low. On ``reg_ack`` the bound then left -9 ns, because the bound counts the 10 ns output
budget. The reset bound now goes to registers only, and each handshake output gets 1 ns beyond its
own budget in the mode.

Placed timing
-------------

Resize and detailed placement were then rerun on the same global placement. Setup at SS with 5%
derates, uncertainty, scan flops and clock gates, ideal clocks:

============  ==================  ===============
clock         after global place  after placement
============  ==================  ===============
core_clk      -406.4 ps           -287.2 ps
mem_clk       95.9 ps             59.0 ps
TNS           -134,738 ps         -835 ps
worst hold    11.4 ps             38.3 ps
============  ==================  ===============

Only three core_clk endpoints fail, all from the completion capture register through 35 cells
(``u_completion.capture_data[28]`` to ``flash_error_set``, ``stat_unknown`` and ``release_valid``).
The next worst core_clk endpoint has +6.4 ps. The long path is an RTL matter: the completion decode
has to be split over two cycles or flattened. A Kogge-Stone carry map in synthesis did not change it
(-408.7 ps at global placement), so it is not an adder chain.

Not done in this run: the clock-tree trial, hold at FF, routing and IR. The placed design has 61,459
instances besides 4,224 taps and end caps, and 15,452 um2 of cell and macro area (57%).
