Clock slew behind register gates, tree stage trials
====================================================

Run signoff_sixth failed sign-off's clock slew limit: 136.1 ps at TT on ``tracker_page[639]`` against 60 ps, with
951 of 8,460 register clock pins over. These trials found the cause on that run's databases and changed the tree
stage (``flow/cts.tcl``) until the estimate no longer showed it. They ran in a scratch build of the working tree
(``make cts`` and ``make groute`` at 8 threads, on the synthesis that keeps the DRAM FIFO's read side off the
gates), and each was judged on the balance lines of ``8_cts.log`` and on a per-net slew listing of the tree stage's
database at TT. None of them was routed, so the routed slew of the new tree is first measured by the release build.

Cause
-----

We listed every clock net of signoff_sixth with its driver, sink count, span and worst sink slew, from sign-off's
TT parasitics, and the same nets at the tree stage with placement estimates. The worst nets were of three kinds::

    net                          driver             sinks  routed  tree stage (M6)  span (um)
    clknet_1_1_0_tracker_clock   BUFx16f            16     196.7   108.0            79.7 x 17.3
    clkgate_net_15114042         BUFx16f below gate 25     136.1    69.5            79.4 x 22.4
    _33860_ (register_gate_123)  ICGx5              36      95.9    71.7            47.7 x 22.4

An upper tracker net carried twelve gates over 80 um. Gate groups were cut by count alone, so a group of 25 flops
could span 125 um, and gates drove up to 40 flops themselves. The tree stage estimates clock wires with M6 values,
which serve the arrival times well (runs/cts_third.rst) but read the slew of a spread net at about half its routed
value. With M4 values the correlation holds better: over all clock nets of the run, every net estimated at 30 ps
or less at TT stayed under 50 ps after routing, while nets estimated at 30 to 40 ps reached up to 76 ps.

Trials
------

======  ===========================================================  ========  ==========  ==================
trial   change                                                       latest    delay       result
                                                                     register  cells
======  ===========================================================  ========  ==========  ==================
sixth   release 1.3 first build (groups of 25 by count, 12 gates a   352.0     1,404       routed 136 ps slew
        net, SLVT delay cells)
1       direct gates up to 16 flops in 30 um, 4 gates a net, RVT     552       diverged    stopped
        delay cells (25 ps)
2       up to 20 flops in 60 um, groups 25 flops in 50 um, 8 gates   405       1,821       RVT cell 73 ps
        a net, leaf nets that clock a gate left out of the leaf                              behind a slow gate
        balance
3       groups in 60 um, groups of six or fewer not cut by span,     400       2,372       M6 slew over 50 ps:
        LVT delay cells and gate buffers                                                    29 nets (74 before)
4       cut every net over 38 ps at SS (M6), three rounds            478       stopped     80 nets still over
5       cut leaf and gate nets over 40 ps at SS with M4 values,      399       2,321       groute below
        upper nets from 80 ps
6       each gate one level higher                                   431       2,952       rejected
7       trial 5 to global route                                      421 (*)   2,321       setup +20.0 ps,
                                                                                            hold +7.9 ps
8       groups by count as before, with the cuts, 8 gates a net      423       stopped     26 gates on leaf
                                                                                            nets
9       as 8 with 12 gates a net                                     396       1,851       rejected
10      trial 5 with upper nets cut from 60 ps                       430       3,104       rejected
11      trial 5 and the late gates lifted, two rounds                370       1,211       M4 slew over 40 ps:
                                                                                            55 nets (136 before)
12      trial 11 with upper nets cut from 60 ps, three rounds        402       2,115       rejected
13      trial 11 with three rounds (commit ``682e515``)              373       1,281       setup +22.5 ps,
                                                                                            hold +5.6 ps
======  ===========================================================  ========  ==========  ==================

(*) insertion from ``8_cts_latency.rpt``; the other figures are the leaf balance's latest register.

In trial 1 a gate that found no net of its level went down to a leaf net that also held registers, and the leaf
balance then put delay ahead of that leaf, which delayed the gate's registers as well, so the latest register
moved with every round. A leaf net that clocks a gate is no longer a leaf for the balance. RVT delay cells gave up
to 73 ps each behind a slow gate output where the step assumed 25 ps, so the delay cells are LVT (19 ps at SS, a
sixth of SLVT's leakage).

Cutting nets by the M6 estimate (trial 4) kept finding nets over the limit and added three levels in places. With
M4 values as the judge, one round cut 172 nets and a second 2. The cuts and the span-limited groups added levels
below a few large gates (remap pending words, tracker entries), whose registers then came out up to 30 ps after
every other leaf, and the leaf balance delayed all other leaves to them (2,321 delay cells). Lifting only the
gates above the latest 3% of leaves by one level, in rounds, brought the latest register back to 370 ps.

Trial 13, which the release build uses, reached global route at 8 threads with setup +22.5 ps (SS), hold +5.6 ps
(FF) and 739 hold buffers (598 at the tree stage, 9 in the test-mode stage, 132 at global route).

Not checked
-----------

* No trial was routed. Whether the M4 estimate holds for the new tree is judged by the release build.
* Upper tree nets are cut only from 80 ps at SS with M4 values. In trial 11 nine nets stayed over 60 ps at TT by
  that estimate: three root gate outputs, the ``core_clk_ungated`` root, one ``scan_clk`` net and four upper nets
  that carry gates. Sign-off judges the slew at register pins only, and these nets reach registers through a gate
  or buffer.
* The tree stage's latest register (373 ps) is over the 350 ps insertion budget before routing adds to it.
