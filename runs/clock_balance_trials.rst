Clock tree balance, tree stage trials
=====================================

Run signoff_ninth (release 1.4) measured core_clk from 312.9 to 520.6 ps at SS with 207.7 ps of skew, where
release 1.3 had read 333.1 to 402.5 ps and 69.4 ps. The clock tree check already read 478.2 ps and 154.8 ps on
that build's tree stage database with placement estimates, while the stage's own leaf balance had printed its
latest register at 382.1 to 412.2 ps. These trials found why the two disagree and changed the tree stage
(``flow/cts.tcl``, commit ``950801b``). Each trial ran a copy of the tree stage at 4 or 6 threads in a scratch
folder. Trials a and b started from release 1.4's placed database, trials c to e from release 1.5's
(``7_place.odb`` of the build that follows). None of them was routed.

Cause
-----

We walked the clock path of the latest register of release 1.4's tree stage database,
``u_read_count.entry_data[11][32]``, with M6 estimates (465.1 ps there, 478.2 ps with the check's M5 values)::

    cell                   master          location (um)    output arrival (ps)
    register_gate_61       ICGx5 SLVT      ( 70.63, 27.81)  262.5
    clkleaf_1243...        BUFx2 LVT       (117.67, 21.33)  310.2
    clkleaf_1244...        BUFx2 LVT       ( 96.39, 21.60)  346.5
    clkleaf_1245...        BUFx2 LVT       (117.67, 21.60)  382.9
    clkleaf_1246...        BUFx2 LVT       ( 96.12, 21.33)  423.9
    clkgate_3413650        BUFx16f LVT     (117.67, 21.06)  458.5

The leaf balance inserts every delay cell of a leaf at the leaf buffer and measures its next round before any
legalization. The legalizer found no room beside the leaf buffer, which stands at a macro edge, and put the cells
of the chain alternately 21 um to either side, so each cell added about 37 ps where the balance counted 19 ps. The
stage's figures were right for its unlegalized database and wrong for the one it wrote.

The same listing showed a second fault. The latest leaves of the stage's last round sat in the tracker branch,
which had taken two delay cells at its root (108 ps at the root gate's clock pin against 59 ps at the
controller), because the branch balance aligned the middle of each branch's range before the late gates of the
pipe branch were lifted. After the lift the pipe branch ended at 401 ps and the tracker branch at 415.7 ps.

Trials
------

=====  ================================================================  ======================  ===========  =====
trial  change                                                            check on the database   leaf delay   LVT
                                                                         (core_clk, M5, ps)      cells        swaps
=====  ================================================================  ======================  ===========  =====
a      release 1.4 tree stage, repeated                                  482.3 (M6)              2,368        0
b      each leaf balance round legalized, first round at half count,     418.7 (M6)              1,412        602
       fixed target; SLVT tree cells with room to LVT
c      b, with the late gates lifted ahead of the branch balance and     348.5 to 390.4, skew    709          585
       each branch capped at the domain's latest                         41.9
d      c, with gate groups cut while their box overlaps a macro, up to   350.9 to 392.6, skew    586          617
       five rounds of late gates                                         41.7
e      d, with the ungated branch's whole room at its root               351.7 to 393.0, skew    554          611
                                                                         41.3
=====  ================================================================  ======================  ===========  =====

Trial a reproduced release 1.4's disagreement: after the final legalization 42 registers lay between 420 and
482 ps, none of which the stage had printed. In trial b no register lay above the target of the first round
(417.7 ps), and the balance needed 40% fewer delay cells, since the swapped tree cells take the delay that they
would have had to add. Trial c moved the latest register to the pipe and tracker branches at about 374 ps at the
stage (M6) and 390.4 ps in the check (M5). Trial d added 164 buffers below gates for groups that overlap a macro,
and its fourth and fifth late-gate rounds moved 18 more gates. Trial e is the committed stage.

Not checked
-----------

No trial was routed, so the routed figures come from the release build. The check's M5 estimate reads about
15 ps later than the M6 estimate that the stage balances with. The clock power of the new tree was not measured
at the tree stage.
