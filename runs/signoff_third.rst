Third full sign-off
===================

Run ``signoff_third`` built commit ``8b47c25`` from an empty build folder to GDS (``make gds``, 62 minutes at 8
threads, of which 37 in detailed route) and then ran ``make signoff SIGNOFF_FLAGS=--record``: the full
``signoff run`` in func, shift and capture at SS, TT and FF, and the own checks. The ECO stage then still only
placed fill. This build has the 39-entry RTL, the leaf and register-tree balance, the chains ordered by clock
leaf, hold repair in the test modes, the port buffers and the FIFO macro grid.

Verdict: SIGNOFF FAIL, 23 groups passing. Besides stale pending rows (setup, hold at SS, port buffers, IR,
clock tree and clock slew all pass now), three classes fail:

* slack: hold -1.4 ps at FF on 2 of 25,907 endpoints in func, the scan link
  ``u_directory.pending_data[52]`` to ``fill_page[91]/SI`` (the same link in shift and capture), and in shift at
  FF output hold -10.3 ps on 24 of 159 outputs (``dram_cmd_data``). The mem tree reaches its registers at 165 ps
  at FF against the mean scan_clk arrival of 239 ps, which the core registers set. Setup passes in every mode and
  corner, +17.3 ps at SS in func and capture (``u_reloc.state[7][2]`` to ``u_flash_out.queue[5][45]``).
* electrical: 377 ps of slew at SS (limit 320) on ``scan_mode`` at the mem clock controller, which sits 200 um
  from its port buffer, and 8 signal pins up to 341 ps at SS.
* mutants (open): 24 of 30 caught over all modules, 18 of 20 in control, on the draw that the changed RTL gives.

From the report::

    fail hold/func/FF: -0.00139 ns (at least 0), u_directory.pending_data[52]$_SDFFCE_PP0P_/QN to fill_page[91]$_DFFE_PP_/SI; 2 of 25907 endpoints miss
    fail output_hold/shift/FF: -0.010314 ns (at least 0), dram_cmd_data[21]$_DFFE_PP_/QN to dram_cmd_data[21]; 24 of 159 endpoints miss, by 0.1314 ns in all
    fail slew/func/SS: 10 pins over; worst u_mem_occ.u_mode_mux.u_select_inv/A 0.3773 ns (at most 0.32)
    SIGNOFF FAIL aveiro_tsu (not signed off): 23 passed; failed: ir, slack, clocks, electrical; open: mutants

========================================  ==================  ==================
Figure                                    signoff_second      signoff_third
========================================  ==================  ==================
setup, SS, func                           -6.5 ps             +17.3 ps
hold, FF, func                            +2.6 ps             -1.4 ps (2 endpoints)
output hold, shift                        -78 ps (34 outputs)  -10.3 ps (24 outputs)
core_clk insertion (routed, SS)           258 to 340 ps       284.5 to 336.0 ps
core_clk skew                             81.4 ps             51.5 ps
mem_clk skew                              46.3 ps             21.9 ps
static IR drop, VDD / VSS                 2.76% / 2.80%       passes (no row fails)
synthesized cells                         52,580              49,846
placed logic cells                        57,178              52,224
hold buffers (scan / function / macro)    1,883 / 1,381 / 313  259 / 809 / 126
die                                       206.928 x 140.400   203.904 x 138.240
========================================  ==================  ==================

Own checks: scan shift, at-speed capture (3 patterns), scan accounting (8,364 of 8,411 flops on chains), shift
exceptions, four-state reset, clock controllers, clock tree and SLVT share (3.91%) pass; the idle power ratio and
floorplan results are in the next record with the ECO database. The DRC check ran on 59 of the die's 294
windows. The remaining hold and slew misses are for the ECO stage (runs/eco_first.rst).
