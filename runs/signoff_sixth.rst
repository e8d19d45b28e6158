Sign-off, sixth run: first build of release 1.3
===============================================

A clean clone of commit ``d0b5a39`` was built in an empty build folder by one uninterrupted ``make signoff
SIGNOFF_FLAGS=--record FLOW_THREADS=8``, with the register gates, the hold correlation fixes, the chain order by
clock arrival, the hold cells, the threshold recovery stage, the clock rule on the clock layers and the router grid
of this release. The own checks were also run from the same clone beside the sign-off, on the same database, to have
them before the end of the session. This run is not a release: the hand-off views in ``views/`` are still those of
release 1.1, and the misses below stand.

Flow
----

Every stage ran once. Detailed route took 41 minutes and ended with no violation, and no stage met DRT-1231. The
routed ECO stage took 49 minutes: func rerouted 122 nets (18.0 minutes), shift 207 nets (16.1 minutes) and capture
none. Both ECO routes ended with no violation and no retry. Release 1.1 and 1.2 ended their ECO routes with 123
spacing items of the clock roots' rule against the supply, which this build does not have.

=============  =========  ===========================================================================
Stage          Time       Result
=============  =========  ===========================================================================
tree           184 s      181 register gates back in place of leaf buffers, 1,404 leaf delay cells
tree repair    130 s      608 hold buffers (HB4xp67 but 10), setup +20.1 ps SS, hold +8.0 ps FF
test modes     108 s      1 hold buffer in shift, 3 in capture
global route   228 s      232 hold buffers, no overflow
detailed       2,458 s    0 violations
recovery       351 s      12,660 cells to a slower flavour, 1,183 given back
ECO            2,927 s    32 hold buffers; setup +9.9 ps SS, hold +6.0 ps FF in every mode (flow's view)
=============  =========  ===========================================================================

Recovery swapped LVT and SLVT cells where setup kept 10 ps and hold kept its margin. Its own vectorless report at
SS gave the leakage of the sequential group as 0.235 mW before and 0.043 mW after, and of the combinational group
0.086 and 0.050 mW. The clock group, which recovery leaves alone, leaks 0.489 mW.

Sign-off
--------

::

    FAIL  crossings    10 of 11 items passed
            fail reset/core_rst_n: mem_rst_n reaches register_gate_50.ENA, which is no flip-flop, ...
    FAIL  clocks       24 of 27 items passed
            fail slew/func/TT: 136.07 ps (at most 60), tracker_page[639]$_DFF_P_/CLK; 951 of 8460 pins over
    FAIL  rebuilt      1 of 7 items passed

The verdict was ``SIGNOFF FAIL aveiro_tsu (not signed off): 25 passed; failed: crossings, clocks, rebuilt``, and
``--record`` wrote 21 figures to runs/signoff.csv. Setup and hold pass in every mode and corner (``slack``, 63 of
63; setup +9.9 ps, hold +6.0 ps), as do equivalence, the testbench and the gate-level testbench (24 of 24),
coverage, the mutants (27 of 30 and 18 of 20), routing, LVS, the default DRC draw, IR drop, the power check and
the goals (``power_mw`` 50.456, ``cell_area_um2`` 6,643.96). The three failures:

* ``crossings``: the raw mem reset, which forces the DRAM handshake low at once, reaches the enables of the three
  register gates of the FIFO read side (``dram_cmd_data`` and the two queue words). Release 1.1 listed those
  registers as the reset's endpoints, and the gates now stand between. An asynchronous reset in a gate's enable can
  also shorten the gate's pulse at the edge at which the reset starts, which the interface forbids for
  ``dram_cmd_data``, whose value must hold in reset.
* ``clocks``: 951 register clock pins are over the 60 ps slew limit at TT, the worst a tracker entry. Its buffer
  below the gate (``clkgate_15114044``, BUFx16f) drives 25 flops spread over 79 by 22 um, because the tracker's
  entry flops sit across the compare logic, and a BUFx2 leaf delay cell drives that buffer. The groups are cut by
  count, not by span.
* ``rebuilt``: the committed views are release 1.1's.

Own checks
----------

==================  ======  ================================================================================
Check               Result  Figure
==================  ======  ================================================================================
scan_shift          pass    12 chains, 8,365 flops
scan_report         pass    95 flops off the chains, each for a known reason
shift_exceptions    pass
idle_probe          pass    RTL and synthesized netlist
reset_xcheck        pass
occ_sim             pass
slvt_share          pass    2,404 of 40,182 logic cells (5.98%)
hold_buffers        pass    876 (1,500 at most)
floorplan           fail    49.0% against 54%, by the committed script; the corrected script passes
clock_tree          fail    core_clk insertion 309.1 to 394.1 ps (350 at most), skew 85.0 ps (80 at most)
power_ratio         fail    idle 2.30 mW over full load 14.25 mW, 16.11% (15% at most)
capture_sim         fail    410 errors from pattern 1 on, all in registers behind register gates
==================  ======  ================================================================================

``make signoff`` in the clone ran the same checks again after the sign-off.

The capture simulation paired 8,585 flops and clock gates by name and 15 by connections, and pattern 0 compared
clean. From pattern 1 on, registers behind register gates (tracker entries, count buffer words, hold queue wait
indices, the register port's held data) differ from the reference after their window. Equivalence passes on the
same netlist with ``scan_en`` at 0, so the cause lies in the capture sequence or in the simulation of gates inside
the tree, and it was not found in this session.

The clock tree missed its budget by 44 ps. The latest registers are tracker entries behind the tracker gate
(394.1 ps); the tree below that root gate takes 302.0 ps where 250 were budgeted, and the pipeline tree 273.4 ps.
The tree stage estimated 352.0 ps, so routing added 42 ps, against 6 ps less in release 1.1. The first leads are
the gates' placement against their groups, the wire from the upper tree nets to the gates, and the slew of the
split groups.

Power and area
--------------

=========================================  ===============  ===============
Figure                                     Release 1.1      This run
=========================================  ===============  ===============
sign-off power, standard cells             17.31 mW         12.10 mW
sign-off power with macros and estimates   55.67 mW         50.46 mW
sign-off standard-cell leakage             0.64 mW          0.55 mW
full-load standard cells (power_ratio)     20.55 mW         14.25 mW
idle standard cells (power_ratio)          2.52 mW          2.30 mW
idle over full load                        12.29%           16.11%
standard-cell area, logic and tie cells   8,106.8 um2      6,644.0 um2
synthesized cells (sign-off's count)      49,913           36,075
placed logic cells                         57,269           40,182
hold buffers                               5,414            876
SLVT share                                 3.6%             5.98%
setup, SS (flow's view after the ECO)      +9.3 ps          +9.9 ps
hold, FF (flow's view after the ECO)       +7.8 ps          +6.0 ps
core_clk insertion, routed, SS             280.7 to 334.1   309.1 to 394.1
core_clk skew                              53.4 ps          85.0 ps
mem_clk insertion                          182.4 to 203.2   182.0 to 210.0
=========================================  ===============  ===============

The sign-off power with macros is sign-off's ``power_mw``. The standard-cell figures are the sum of its
``power/instances.tsv`` without the macros. The standard cells lost 30%, most of it in the clock network below the
root gates. Idle power fell by 9% only, so the ratio rose over its limit, as the design review expected (CG-6).

Not run
-------

* DRC beyond sign-off's default draw.
* A second build with any fix for the misses above.
* The release run, which needs the views of a passing build.
