First ECO of release 1.1: STATUS.cpl_dropped (release 1.2)
==========================================================

Run ``eco1_first`` is the metal-only ECO of eco/README.md on the routed database of release 1.1. The 1.1 database
was rebuilt by ``make`` from the frozen sources of tag ``v1.1`` (every base stage was up to date by its content
stamp against the build of run ``signoff_fifth``), and ``make eco`` at commit ``3aa29ca`` made the change, wrote the
final database, the GDS and the hand-off views into build/eco/flow. ``signoff run signoff/aveiro_tsu_eco1.toml
-j 8 --record`` then judged it and wrote the ``aveiro_tsu_eco1`` rows of runs/signoff.csv.

Verdict: **SIGNOFF PASS** on ``aveiro_tsu_eco1``, 30 groups passing in every mode at SS, TT and FF, with antenna,
levels, faults and record not applicable. The cell goals hold: no cell added, removed or moved.

.. image:: eco1_first.png

The whole die (``make eco_image``): every changed net in its own colour, the nine used spare cells in white, the
nets routed again for pin access in grey, and the zoomed area outlined. eco1_first_zoom.png shows that area.

Spare cells used
----------------

The change needs a flop, three NOR2, a NAND2, two inverters and two AO21. Every gate came from the three groups
nearest the register block's STATUS logic, around (160, 120) um, and the flop from the group whose clock leaf its
chain neighbours share. Places are the lower left corners from 12_eco_summary.txt.

====================  ===================  ===============  ===========================================
Spare cell            Cell                 Place (um)       Net it drives
====================  ===================  ===============  ===========================================
spare_cell_9_7_flop   SDFHx1_ASAP7_75t_L   161.190 127.710  eco_cpl_dropped_n (the bit, inverted)
spare_cell_9_7_nor2   NOR2x1_ASAP7_75t_R   159.030 127.710  eco_cpl_dropped_live
spare_cell_9_7_inv0   INVx2_ASAP7_75t_R    158.004 127.710  eco_write_data_4
spare_cell_9_7_inv1   INVx2_ASAP7_75t_R    158.220 127.710  eco_not_decode
spare_cell_9_7_nand2  NAND2x1_ASAP7_75t_R  158.706 127.710  eco_cpl_dropped_keep
spare_cell_9_7_ao21   AO21x1_ASAP7_75t_R   159.354 127.710  eco_cpl_dropped_next
spare_cell_9_6_nor2   NOR2x1_ASAP7_75t_R   159.138 110.700  eco_status_write
spare_cell_10_7_nor2  NOR2x1_ASAP7_75t_R   175.662 127.710  eco_status_read
spare_cell_10_7_ao21  AO21x1_ASAP7_75t_R   175.986 127.980  eco_read_data_4
====================  ===================  ===============  ===========================================

Nets touched
------------

21 nets gained or lost a pin: the 9 new ``eco_*`` nets, the 3 tie nets of the groups used, the 7 tapped nets of
eco/cpl_dropped_taps.tsv (the reset leaf ``net15210`` with 38 pins is the largest) and the 2 scan nets around the
new flop in chain 9. The 5 nets of ``tracker_page[382]`` were routed again as well (below). Sign-off's frozen check
counts 83 nets whose wiring differs from the start, so the router also moved the wires of about 57 nets that
no edit touched, as it may around rerouted nets.

Routes
------

The first route, without the scan stitch, stopped 17 minutes in, at the start of its second iteration::

    [ERROR DRT-1231] Pin tracker_page\[382\]$_DFFE_PP_/SI does not have access point

This is the pin on which the routed ECO of run signoff_fifth stopped too, at (52.4, 69.9) um, far from the
change. The stage's retry destroyed that cell's five nets and the route went through, 36.1 minutes in all. Its
database passed equiv, rtl, frozen, structure and crossings. The new flop was then found to be a scan flop on no
chain, which the scan report and the floorplan check reject, so the flop was stitched into chain 9 and
eco/cpl_dropped_access.tsv now routes that cell's nets again from the start.

=====================  ===========  ==========  ==============================================================
Route                  Nets routed  Minutes     Result
=====================  ===========  ==========  ==============================================================
first, no stitch       19 + 5       36.1        DRT-1231 once, then complete
stitched (this run)    21 + 5       18.4        complete, no retry
make signoff rebuild   21 + 5       18.8        complete, no retry; same views and recorded figures
=====================  ===========  ==========  ==============================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit ``9b0faec`` rebuilt the ECO stage (a comment in a table had
changed) and signed off both designs: SIGNOFF PASS on ``aveiro_tsu`` (29 groups) and ``aveiro_tsu_eco1`` (30),
every own check of both passing (``failed: none``), and runs/signoff.csv unchanged. ``signoff run
signoff/aveiro_tsu_eco1.toml --release`` on that database: ``SIGNOFF PASS aveiro_tsu_eco1: 31 passed``.

Both routes ended with 123 router violations of the type Metal Spacing, all between clock root nets with the
tree's double-spacing rule (``engine_clock``, ``clknet_0_pipe_clock`` and others) and VDD or VSS on M1 and M2, none
on a net that the change touched. They stood from the second iteration to the last. Sign-off's routing check holds
nets with a non-default rule to the LEF's spacing and found 0 violations, and the DRC deck found none in its
windows.

Slack before and after
----------------------

Worst slack of each mode and corner from sign-off's slack check, release 1.1 from run signoff_fifth and release
1.2 from this run (``scripts/slack_compare.py`` on the two report.json files):

=======  ======  =====  ========  ========  ===========
Mode     Corner  Check  1.1 (ps)  1.2 (ps)  Change (ps)
=======  ======  =====  ========  ========  ===========
func     SS      setup  +9.3      +9.4      +0.1
func     SS      hold   +21.9     +22.1     +0.3
func     TT      setup  +240.1    +240.2    +0.1
func     TT      hold   +14.4     +14.4     +0.1
func     FF      setup  +313.3    +313.4    +0.1
func     FF      hold   +7.8      +7.8      +0.1
shift    SS      setup  +299.8    +302.1    +2.4
shift    SS      hold   +21.9     +22.2     +0.3
shift    TT      setup  +495.3    +497.0    +1.7
shift    TT      hold   +14.4     +14.5     +0.1
shift    FF      setup  +590.5    +590.5    -0.0
shift    FF      hold   +7.8      +7.9      +0.1
capture  SS      setup  +9.3      +9.5      +0.1
capture  SS      hold   +21.9     +22.2     +0.3
capture  TT      setup  +235.8    +235.9    +0.1
capture  TT      hold   +14.4     +14.5     +0.1
capture  FF      setup  +311.1    +311.2    +0.1
capture  FF      hold   +7.8      +7.9      +0.1
=======  ======  =====  ========  ========  ===========

The worst paths are the same as in release 1.1. On the first database, the new paths had wide margins in func
(OpenSTA on the flow's extraction): setup +428.5 ps and hold +51.4 ps at the new flop's D, setup +263.8 ps and
hold +47.9 ps at ``u_regs.core_read_data[4]``, at SS and FF.

Frozen figures and other results
--------------------------------

=============================  ========================================================================
Item                           Result
=============================  ========================================================================
frozen                         base layers, ports, pins and outline: 0 changes each
cells added, removed, moved    0, 0, 0 (resized 0); 151,378 instances before and after
nets rerouted (frozen)         83
equiv, rtl                     pass against the patched copy's netlist and RTL (14 of 26,405 rtl points
                               rest on random cycles, as in release 1.1)
bench, gate level              12 runs at RTL; 24 of 24 gate-level items on the patched synthesis and
                               the ECO netlist
coverage                       pass (99.8% lines, 99.1% branches on the patched copy)
mutants                        27 of 30 and 18 of 20, the survivors of release 1.1 (11, 20, 30, 95, 105)
routing, LVS, DRC              pass; DRC on the default draw of 59 windows (20.4% of the die)
IR drop                        0.80% VDD, 0.91% VSS
power                          55.67 mW on the workload (55.67 mW in 1.1)
clock slew, port skew          44.3 ps at TT; 16.7 ps core_clk func SS, 25.6 ps worst
rebuilt                        7 of 7 views of views/eco1
=============================  ========================================================================

The own checks on the ECO's database and netlist, run by hand as ``make signoff`` runs them:

=================  ======  =================================================================================
Check              Result  Last line
=================  ======  =================================================================================
scan_shift         PASS    12 chains, 8,365 flops
scan_report        PASS    8,365 of 8,459 flops on 12 chains, 94 off (47 spare), longest shift 8.12 us
shift_exceptions   PASS
clock_tree         PASS
slvt_share         PASS
power_ratio        PASS
floorplan          FAIL    3_floorplan.odb missing in build/eco/flow; PASS once given the base's floorplan
                           database (chain lengths 812 x 10, 169, 76), which the Makefile now passes
=================  ======  =================================================================================

Not checked
-----------

* The capture simulation did not run on the ECO, since it maps flops to the synthesized netlist by name. A trial
  against the patched copy's synthesis, with the new flop mapped to ``u_regs.cpl_dropped`` by hand, stopped on
  ``15 flops of the netlist are not in the reference, e.g. _89983_``: the 15 flops without a register name are
  numbered differently there than in the 1.1 synthesis, whose names the routed netlist keeps.
* DRC ran on the default draw in this run, and then alone with ``--seed 4`` and ``--seed 5`` on the database of the
  ``make signoff`` rebuild: all three pass. Together they cover 43.7% of the die and 72.3% of the changed wiring
  (``scripts/drc_windows.py --wires``, the default draw alone 20.4% and 37.6%). The rest was not checked.
* Mutant 11 (held register fields taken again in PORT_RETRY) needs the register fields to change while
  ``reg_req`` is high, which the register port protocol forbids, so no legal test shows it.
