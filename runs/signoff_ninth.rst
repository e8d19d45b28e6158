Sign-off, ninth run: release 1.4 laid out
=========================================

Run signoff_ninth continues the build folder of run signoff_eighth (a clean clone of ``8598740`` built with ``make
views FLOW_THREADS=8``). The clone was moved to later commits of main; every stage from synthesis to threshold
recovery was up to date by its content stamp, since rtl/, constraints/ and the flow scripts of those stages did not
change, so their databases are those of run signoff_eighth (runs/signoff_eighth.rst). The stages from the routed
ECO on ran again at 8 threads with the scripts of ``326bf07`` (routed ECO), and the clock slew ECO of ``c44f662``
was added after the first sign-off.

Routed ECO
----------

The capture pass of run signoff_eighth stopped in ``repair_timing`` on RSZ-0074. Probes on that pass's input
(``12_eco_shift.odb``), each a session of its own that stopped before routing, showed: telling the estimator to use
placement (``est::set_parasitics_src``) after the incremental global route had started did not help; a full global
route before the repair gave the same error on the same net, and so did resetting the gcell grid that
``flow/route_grid.tcl`` sets for the detailed router; without the incremental route the resizer crashed in the
global router's callback (``GlobalRouter::addDirtyNet``), with or without the placement setting; and estimating
every net from the incremental route, also after swapping the driver of the failing net or a cell of the failing
path, raised nothing. The error
comes from the resizer's own estimate of a net that one of its moves changed. The cause inside the tool was not
found.

``flow/eco.tcl`` (``326bf07``) now mends setup first by threshold swaps: cells on the paths below the 5 ps margin
move to the next faster flavour, swaps that take hold below its floor go back, and the extracted parasitics are read
again (without that the resizer stopped on EST-0104). A swap keeps footprint and pins, so it no longer counts as a
changed net. The resizer then found nothing to repair for setup in any pass.

=============  =========  ===========================================================================
Stage          Time       Result
=============  =========  ===========================================================================
ECO, func      36.0 min   60 threshold swaps (setup -1.1 to +11.6 ps SS); 5 hold buffers, 1 slew
               (route)    buffer; 82 nets routed again (116 in run signoff_eighth)
ECO, shift     32.7 min   124 hold buffers for -58.6 ps at FF, 674 nets routed again
               (route)
ECO, capture   no route   16 threshold swaps, setup -10.6 to +11.5 ps SS, hold +5.4 ps FF; no net changed
ECO stage      5,592 s    with the six reports: setup +11.6 ps SS (func), +11.5 ps (capture); hold +4.8 ps
                          FF (func), +5.3 ps (shift), +5.4 ps (capture)
final          172 s      extraction, 42,386 nets
GDS            14 s
views          320 s      LEF unchanged against release 1.3; Liberty per corner, one session each
=============  =========  ===========================================================================

First sign-off, at ``687167d``
------------------------------

``signoff run signoff/aveiro_tsu.toml -j 8 --record`` from the clone, with the views of this build committed
(``687167d``), beside the own checks (run from the same clone on the same database):

::

    FAIL  rtl          5 of 6 items passed, 2988 s
            fail registers: 24 of 8770 registers' next states differ from the RTL: u_fill.fill_end[1][0],
            u_fill.fill_end[1][1], u_fill.fill_end[1][2], u_fill.fill_end[1][3], u_fill.fill_end[1][4] and 19 more
            note: 6 registers of the final netlist have no partner: u_fill.fill_end[0][10], ...
    FAIL  clocks       24 of 27 items passed, 1660 s
            fail slew/func/TT: 89.599 ps (at most 60), u_read_count.entry_data[2][34]$_DFF_P_/CLK; 13 of 8678 pins over
    SIGNOFF FAIL aveiro_tsu (not signed off): 26 passed; failed: rtl, clocks

Every other group passed: slack 72 of 72 (setup +11.5 ps SS, hold +4.8 ps FF), equivalence, crossings 12 of 12,
structure, LVS, routing, the default DRC draw (0 violations), IR drop (0.97%), power (51.71 mW), the goals
(``cell_area_um2`` 7,065.6), bench 18 of 18, gate-level bench 24 of 24, coverage 3 of 3 and mutants (28 of 30, 18 of
20). ``--record`` wrote 21 figures to the clone's runs/signoff.csv.

* Clock slew: the 13 registers lie on three gate-buffer nets (``u_read_count.entry_data`` rows 2, 3 and 6) whose
  groups sit on both sides of the ``u_read_count[1]`` macro: five registers at x = 89 to 95 um beside the gate
  buffer, four or five at x = 114 to 120 um, 119 um of wire per net. The tree stage cuts a gate group by span, and
  these groups were within its span limit. Release 1.3 had the same groups; its worst clock slew was 55.7 ps.
* rtl: synthesis maps the eight 6-bit ``fill_end`` words that release 1.4 added to ``tsu_fill`` as a memory of two
  24-bit rows, so the flop ``u_fill.fill_end[1][0]`` holds bit 0 of word 4 and ``u_fill.fill_end[0][6]`` holds bit 0
  of word 1. The check pairs registers by name first, so the RTL's word 1 meets word 4's flops. The equivalence of
  the final netlist with the synthesis passed, and so did the gate-level bench.

Own checks on this database
---------------------------

==================  ======  ================================================================================
Check               Result  Figure
==================  ======  ================================================================================
scan_shift          pass    12 chains, 8,578 flops
capture_sim         pass    3 patterns, 8,578 chain flops, 185 clock gates with the reference's pulses
scan_report         pass    100 flops off the chains (20 clock controller, 12 reset synchronizer, 48 spare,
                            20 synchronizer first stage); longest shift 8.33 us
shift_exceptions    pass
reset_xcheck        pass
occ_sim             pass    347 core and 371 mem edges
idle_probe          pass    26 checks
clock_tree          FAIL    core_clk 312.9 to 520.5 ps at SS against 350, skew 207.6 ps against 80
slvt_share          pass    2.89% of logic cells
power_ratio         FAIL    idle 2.557 mW over full load 15.727 mW = 16.26% against 15%
floorplan           pass    utilization 49.6% at the floorplan
hold_buffers        pass    843 (at most 1,500)
==================  ======  ================================================================================

Clock tree
~~~~~~~~~~

``make clock_report`` on the final database:

========  ======  =====  =====================  ==========  ========
Clock     Corner  Sinks  Min below controller   Max         Skew
========  ======  =====  =====================  ==========  ========
core_clk  SS      8407   312.9 ps               520.5 ps    207.6 ps
core_clk  TT      8407   238.2 ps               389.2 ps    151.0 ps
core_clk  FF      8407   198.5 ps               317.8 ps    119.3 ps
mem_clk   SS      189    167.9 ps               197.2 ps    29.3 ps
mem_clk   TT      189    127.6 ps               147.0 ps    19.5 ps
mem_clk   FF      189    104.7 ps               120.7 ps    16.0 ps
reg_clk   SS      92     353.7 ps               360.9 ps    7.2 ps
reg_clk   TT      92     254.8 ps               261.5 ps    6.7 ps
reg_clk   FF      92     197.9 ps               204.2 ps    6.3 ps
========  ======  =====  =====================  ==========  ========

The core_clk tree misses both budgets by far more than release 1.3 (402.5 ps, 69.4 ps skew). The miss is not caused
by routing or the ECO: ``scripts/clock_tree_check`` reads 323.4 to 478.2 ps (skew 154.8 ps) on the tree stage's own
database with placement estimates, 520.4 ps and 207.7 ps on the detailed-routed database, and the clock cells of the
final database are those of the tree stage, flavours included. The tree stage's leaf balance reported its latest
register of each leaf between 382.1 and 412.2 ps with 2,303 leaf delay cells (1,281 in release 1.3), so its measure
and the check's disagree by 66 ps at the latest register already before routing. The latest registers are
``u_read_count.entry_data`` words behind ``u_pipe_gate`` and a register gate, with four LVT delay cells below the
gate. That disagreement was not traced in this run.

Clock slew ECO
--------------

``flow/clock_eco.tcl`` (stage ``12_clock_eco``, ``c44f662``) reads the ECO's database at TT and FF and gives the far
cluster (loads over 20 um from the driver) of every net with a register clock pin over 55 ps a BUFx16f of its own at
the cluster's centre. It found the three nets above and no other, placed ``clkfar_0`` to ``clkfar_2`` for four,
four and five registers, legalized only the new buffers and routed 36 nets again (the two halves of each net and
the nets of the cells that abut a new buffer). The far registers' hold slack at FF in func was 23 ps or more on SI
and 45 ps or more on D before the change.

Second sign-off, at ``80648e5``
-------------------------------

The clock slew ECO's stage took 2,031 s (detailed route 31.7 min, 0 violations, no retry, 0 antenna violations);
final, GDS and views ran again, and commit ``80648e5`` carries the new views (LEF unchanged). ``signoff run
signoff/aveiro_tsu.toml -j 8 --record`` from the clone at that commit, with the rtl listing of ``973a3ed``:

::

    PASS  rtl          7 of 7 items passed, 2870 s
            note: not a full proof: 14 of 27083 compare points rest on 20000 random cycles
    PASS  clocks       27 of 27 items passed, 1504 s
    SIGNOFF PASS aveiro_tsu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` was not applicable in the clone, which has no lock beside it; ``signoff run --only lock`` in the main
checkout passed 3 of 3. The figures: setup +11.5 ps (capture, SS) and +11.6 ps (func, SS), hold +4.8 ps (func, FF),
+5.3 ps (shift and capture, FF); clock slew at the registers 45.0 ps at TT; ``power_mw`` 51.71 (38.35 of it the
macros' estimates); ``cell_area_um2`` 7,066.6; 42,466 placed cells, 37,085 synthesized; IR drop 0.97%; DRC 0
violations on the default draw of 59 windows; bench 18 of 18 (the runs
took 52 s), gate-level bench 24 of 24, coverage 3 of 3 (lines 100%, branches 99.4%), mutants 28 of 30 and 18 of 20.
``--record`` wrote 21 figures to runs/signoff.csv.

The own checks, run again from the clone on this database, gave the results of the table above but for the clock
tree, which reads core_clk 312.9 to 520.6 ps and 207.7 ps of skew, and the idle ratio, 16.26% (2.558 mW over
15.727 mW). ``make clock_report`` gives the rows of the clock table above again with core_clk's maximum 0.1 ps
later at SS and TT. Both misses stay in signoff/pending, so ``signoff run --release`` was not run.

DRC draws
---------

``--seed`` 1 and 2, each a run of its own with its own output folder on this database (``signoff run
signoff/aveiro_tsu.toml --only drc --seed N -j 3``, 1,376 s and 1,313 s), passed with 59 windows each. With the
default draw they cover 43.6% of the die by ``scripts/drc_windows.py`` (12,286 of 28,188 um2), 57.2% of the area
outside the nine macros (12,049 of 21,063 um2) and 237 um2 of the macros' black boxes. The rest of the die was not
checked on this database; release 1.3's 30 draws covered 65.7% of its layout.

::

    die 28188 um2, covered by at least one draw 12286 um2 (43.6%), by more than one 4249 um2
    9 macros, 7125 um2; outside them 21063 um2, covered 12049 um2 (57.2%); inside them covered 237 um2

.. image:: signoff_ninth.png

The final database drawn by ``make layout_image``: standard cells coloured by the unit whose registers they feed.
