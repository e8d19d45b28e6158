Sign-off, tenth run: release 1.5 laid out
=========================================

Run signoff_tenth is release 1.5's all-layer build: the register port repair of ``75409a4`` and the tree stage of
``950801b``, in the build folder of the main checkout, emptied first, with ``make views FLOW_THREADS=8``. Synthesis to
detailed placement ran at ``c96e0e7`` (RTL of ``75409a4``). The tree stage and every later stage ran with the
scripts of ``950801b``; the new clock balance stage (``5f40a09``, reading the routed ECO's database from ``44810bf``)
ran once the routed ECO had finished, and the final stage, GDS and views followed. Commit ``a68588a`` carries the
views.

Flow
----

=============  =========  ===========================================================================
Stage          Time       Result
=============  =========  ===========================================================================
tree           469 s      late gates 38 moves, branch balance 12 delay cells, 611 cells to LVT, leaf
                          balance 554 delay cells (2,303 in release 1.4); the clock tree check on this
                          database reads core_clk 351.7 to 393.0 ps (placement estimates)
cts repair     221 s      setup +16.6 ps SS, hold +8.0 ps FF
global route   407 s      no overflow
detail route   4,173 s    0 violations after the third optimization iteration
recover        594 s      setup +11.0 ps, hold +3.4 ps
ECO, func      35.9 min   8 slew buffers and one resize, 126 nets routed again
ECO, shift     34.9 min   48 hold buffers for -36.2 ps at FF, 401 nets routed again
ECO, capture   33.8 min   one slew buffer, 13 nets routed again
ECO stage      7,651 s    setup +10.6 ps SS (func, capture); hold +6.9 ps FF (func, capture), +8.9 ps (shift)
clock slew     101 s      no net with a register clock pin over 55 ps at TT, nothing changed
clock balance  529 s      41 threshold swaps, nothing given back (below)
final          139 s      setup +11.5 ps SS, hold +6.9 ps FF
GDS, views     300 s      LEF unchanged against release 1.4
=============  =========  ===========================================================================

Clock balance
-------------

Extraction of the recovered database read core_clk from 330.4 to 410.1 ps at SS, 79.7 ps of skew, where the tree
stage had estimated 351.7 to 393.0 ps. The latest registers (``tracker_page``, ``u_read_tracker.entry_phys[3]``)
sat below ``register_gate_42``, whose gate net spans 95 um and whose cells the threshold balance had made LVT at
the tree stage. The clock balance stage (flow/clock_balance.tcl) swapped 41 tree cells on the ECO's database::

    clock balance round 0: 8388 registers, 330.5 to 409.7 ps
    clock balance round 0: 30 swaps
    clock balance round 1: 8388 registers, 330.5 to 403.8 ps
    clock balance round 1: 8 swaps
    clock balance round 2: 8388 registers, 330.5 to 394.2 ps
    clock balance round 2: 3 swaps
    clock balance round 3: 8388 registers, 330.5 to 389.7 ps
    after func SS: setup 11.5 ps, hold 30.2 ps
    after func FF: setup 281.2 ps, hold 6.9 ps
    after shift FF: setup 598.5 ps, hold 9.6 ps
    after capture FF: setup 278.7 ps, hold 6.9 ps

No mode gave back a swap.

Sign-off
--------

``signoff run signoff/aveiro_tsu.toml -j 8 --record`` in the main checkout at ``a68588a`` (views of this build
committed), 2,843 s for its longest group (rtl)::

    SIGNOFF FAIL aveiro_tsu (not signed off): 26 passed; failed: routing, drc, slack; not applicable: frozen, antenna,
    levels, faults, record
    FAIL  slack        62 of 63 items passed, 645 s
            fail output_hold/shift/FF: -0.005763 ns (at least 0), reg_rdata[3]$_DFF_P_/QN to reg_rdata[3];
            8 of 159 endpoints miss, by 0.02579 ns in all
    FAIL  drc          3 of 7 items passed, 2014 s
            fail rule/M2.S.6: 222 ... fail rule/M3.S.6: 1243 ... fail rule/V1.M2.EN.2: 10591 ...
            fail rule/V1.S.3: 7 ...; stock blocks have none
    FAIL  routing      4 of 18 items passed, 2420 s
            fail rules/Corner_Spacing/M2: 617 ... M3: 4292 ... M4: 1301 ... M5: 166 ... M6: 32 ... M7: 3

Every other group passed: rebuilt 7 of 7, bench 18 of 18, gatesim 24 of 24, coverage 3 of 3, mutants 28 of 30 and
18 of 20, rtl 7 of 7, clocks 27 of 27, crossings 12 of 12, equiv, lvs, power, ir, goals. ``--record`` wrote 21
figures to runs/signoff.csv: ``power_mw`` 49.132, ``cell_area_um2`` 7,022.3, ``synth_cells`` 37,152, setup
+11.5 ps, hold -5.8 ps.

* Output hold: the register port's output budget in shift refers to the register at the mean ``scan_clk``
  arrival, here ``u_host_if.unit_write_data[6]`` at 341.8 ps (FF) on the ungated branch, which now takes its delay
  at its root. ``reg_rdata[3]`` launches from the register domain at 240.3 ps through the register clock mux and its
  12 delay cells, which the tree stage sizes in func. The fix belongs to the register domain's alignment in shift.
* Routing and DRC: the router ended detailed routing and every ECO pass with 0 violations, and release 1.4's
  routing passed, so the corner spacing items come from a difference that this build brings and that was not
  found in this run. The DRC markers lie in every window of the draw (the densest 5 um squares hold about 100), next to ordinary
  logic cells and clock buffers alike. Release 1.4's default draw and seeds 1 and 2 had none of these rules. The
  cause was not traced in this run. Run signoff_eleventh (runs/signoff_eleventh.rst) found it: the clock balance's
  first session extracted the routed ECO's database and then wrote it, and extraction drops the router's patches.

Own checks
----------

The commands of ``make signoff``'s own checks, run side by side in the main checkout on the final database while
sign-off ran:

==================  ======  ================================================================================
Check               Result  Figure
==================  ======  ================================================================================
scan_shift          pass    12 chains, 8,576 flops
capture_sim         pass    3 patterns, 8,576 chain flops, 186 clock gates with the reference's pulses
scan_report         pass    98 flops off the chains (20 clock controller, 10 reset synchronizer, 48 spare,
                            20 synchronizer first stage); longest shift 8.33 us
shift_exceptions    pass
reset_xcheck        pass
occ_sim             pass    347 core and 371 mem edges
idle_probe          pass    26 checks
clock_tree          FAIL    core_clk 330.5 to 389.7 ps at SS against 350 (5,947 sinks over), skew 59.3 ps
slvt_share          pass    0.89% of 41,251 logic cells
power_ratio         pass    idle 1.676 mW over full load 12.649 mW = 13.25% (limit 15%)
floorplan           pass    utilization 49.6% at the floorplan
hold_buffers        pass    830 (at most 1,500)
==================  ======  ================================================================================

``make clock_report`` on the final database:

========  ======  =====  =====================  ==========  ========
Clock     Corner  Sinks  Min below controller   Max         Skew
========  ======  =====  =====================  ==========  ========
core_clk  SS      8407   330.5 ps               389.7 ps    59.3 ps
core_clk  TT      8407   244.8 ps               300.8 ps    56.1 ps
core_clk  FF      8407   195.9 ps               256.4 ps    60.5 ps
mem_clk   SS      189    171.7 ps               199.3 ps    27.6 ps
reg_clk   SS      88     332.3 ps               337.5 ps    5.2 ps
========  ======  =====  =====================  ==========  ========

Before and after, at SS on the final database:

===========================  ===========================  ==========================
Figure                       release 1.4 (signoff_ninth)  release 1.5 (signoff_tenth)
===========================  ===========================  ==========================
core_clk insertion           312.9 to 520.6 ps            330.5 to 389.7 ps
core_clk skew                207.7 ps                     59.3 ps
leaf delay cells             2,303                        554
hold buffers                 843                          830
SLVT share                   2.89%                        0.89%
idle over full-load power    16.26%                       13.25%
===========================  ===========================  ==========================

.. image:: signoff_tenth.png

The final database drawn by ``make layout_image``: standard cells coloured by the unit whose registers they feed.
