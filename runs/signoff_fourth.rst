Fourth full sign-off
====================

Run ``signoff_fourth`` built commit ``6eded8d`` to GDS and ran ``make signoff SIGNOFF_FLAGS=--record``, which
wrote runs/signoff.csv. The build reused the build folder of ``signoff_third``: synthesis, scan swap, floorplan,
power grid, global placement and scan stitching were up to date by their content stamps (their inputs are the
same in both commits), and every stage from resize on was rebuilt with the new scripts. The run is therefore
equal in content to a build from an empty folder, but it was not one. Detailed route took 34 minutes and the
three ECO passes 60 minutes at 8 threads.

Verdict: SIGNOFF FAIL with 25 groups passing. The only failures were the three pending rows of
``signoff_third`` under which nothing failed any more (hold at FF, output hold in shift, slew), so the rows were
removed. With them gone, the mutants are the only open item. A full run without the release bars was not repeated
after the removal; the release run below shows every other group passing.

The routed layout is runs/signoff_fourth.png (``make layout_image``), and the static IR drop map
runs/signoff_fourth_ir.png (``make ir_map``).

Causes and fixes
----------------

* Shift output hold on ``dram_cmd_data`` (-10.3 ps at FF). The mem tree reached its registers 74 ps ahead of the
  mean ``scan_clk`` arrival, which the core registers set. The clock tree stage now puts delay buffers at the
  output of the mem clock controller until the latest mem register meets the latest core register (8 buffers
  of ``BUFx2_ASAP7_75t_SL``). In func only the insertion changes, since the mem port budgets count from mem_clk's
  own mean arrival and the crossings are bounded without clock latency. Output hold in shift is now +29.5 ps
  at FF, on ``reg_rdata``.
* ``scan_mode`` slew (377 ps at SS). The repeater half way to the mem clock controller now goes in at resize,
  so placement and every repair see it, in place of the ECO.
* Signal slew (8 pins up to 341 ps at SS). The routed estimate read up to 6% less than sign-off's extraction,
  so repair_design works with a 20% slew margin at global route, after the tree and in the ECO. The worst pin
  is now at 253.7 ps.
* Hold at FF on one scan link (-1.4 ps). The ECO func pass repairs it on extracted parasitics with on-chip
  variation, as in the first ECO run.

ECO stage
---------

=======  ==========================  ===========  ===========  ============  ==============
Pass     Repair                      Nets         Route        Before        After (flow)
=======  ==========================  ===========  ===========  ============  ==============
func     8 buffers in 5 slew nets,   34           17.1 min     setup 2.6,    setup 19.8 SS,
         1 cell to a faster Vt,                                hold -4.6     hold 5.1 FF
         9 hold buffers
shift    1 hold buffer (FF alone)    2            14.4 min     hold 2.9      hold 6.7 FF
capture  11 hold buffers             22           14.6 min     hold -0.1     hold 5.2 FF
=======  ==========================  ===========  ===========  ============  ==============

Each route ended with 0 violations and 0 antenna violations. Slack is in ps, from the flow's reports on
extracted parasitics with on-chip variation (``12_eco_*_slack.txt``).

From the report
---------------

::

    setup/func/SS: 0.019832 ns, u_reloc.state[7][2]$_SDFFCE_PP0P_/QN to u_flash_out.queue[5][47]$_DFFE_PP_/D
    hold/func/FF: 0.00513 ns, u_hazard.p3_parity_remap$_DFF_P_/QN to u_reloc.quarantine[0][0]$_SDFFCE_PN1P_/SI
    output_hold/shift/FF: 0.029473 ns, reg_rdata[20]$_DFFE_PP_/QN to reg_rdata[20]
    slew/func/SS: 0 pins over; worst place13435/A 0.2537 ns (at most 0.32)
    drop/VDD: 0.7619 % (at most 2.5), 4.8 mV at u_dram_fifo.u_storage.u_macro (69.46, 10.704)
    drop/VSS: 0.9454 % (at most 2.5), 5.96 mV at clkbuf_leaf_12_engine_clock (132.732, 95.58)
    port_skew/func/SS/mem_clk: 0.016868 ns (at most 0.05); 0 of 152 port registers over

========================================  ==================  ==================
Figure                                    signoff_third       signoff_fourth
========================================  ==================  ==================
setup, SS, func                           +17.3 ps            +19.8 ps
hold, FF, func                            -1.4 ps             +5.1 ps
output hold, shift, FF                    -10.3 ps            +29.5 ps
worst signal slew, SS                     377 ps              254 ps
core_clk insertion (routed, SS)           284.5 to 336.0 ps   280.6 to 336.5 ps
core_clk skew                             51.5 ps             55.9 ps
mem_clk insertion (routed, SS)            180.7 to 202.6 ps   309.9 to 330.9 ps
mem_clk skew                              21.9 ps             21.1 ps
static IR drop, VDD / VSS                 pass                0.76% / 0.95%
placed cells (sign-off's count)           52,224 logic        52,388
hold buffers (tree stage to ECO)          1,194               1,246
========================================  ==================  ==================

Own checks: scan shift (12 chains, 8,364 flops), at-speed capture (3 patterns), scan accounting (8,364 of 8,411
flops on chains, 47 off with their class), shift exceptions, four-state reset, clock controllers, clock tree,
SLVT share (3.9%), idle power ratio (11.0%) and floorplan all pass.

The DRC check samples 59 of the die's 294 windows. It passed on the default draw and on two more draws
(``--seed 2`` and ``--seed 3``, each with its own ``--out``), 177 windows in all. How far the draws overlap was
not measured. The mutants stay open at 24 of 30 (runs/mutants_second.rst).

Release run
-----------

``signoff run signoff/aveiro_tsu.toml --release -j 6`` ran once on this database, after the pending rows were
updated and the hand-off views were committed (35 minutes)::

    FAIL  mutants      1 of 2 items passed, 2022 s
    SIGNOFF FAIL aveiro_tsu (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

The release bars fail an open item, so the pending mutants row fails it. ``rebuilt`` (7 views) and ``record``
(23 items within 2% of runs/signoff.csv) passed.
