Register gates, first clock tree trials
=======================================

Release 1.3 gates every group of eight or more flops that loads on one enable (Clock gating, Register gates, in
doc/plan.rst). Synthesis with Yosys's ``clockgate`` gave 181 register gates in front of 6,248 of the 8,412 flops,
and 36,084 cells by Yosys's count (36,075 by sign-off's) against 49,913 in release 1.1. These trials took the gated netlist through the tree stage in a
scratch build of the working tree (``make cts`` and ``make groute`` at 4 or 8 threads) and read the branch and leaf
balance lines of ``8_cts.log``, which are placement estimates at SS with the 5% late derate and the M6 clock wire
values. Release 1.1's tree stage read 340.4 ps for its latest register by the same measure (with M5 values, which
read up to 19 ps late), and routed at 334.1 ps.

Gates as sinks of their branch
------------------------------

The first trial left each gate's clock pin on its branch net and sized the gate for its group. The tree builder
did not cluster the gates with the registers. It hung 39 tracker gates and 12 pipeline gates directly on their root
gates' output nets, and built a tree below each gate of more than 40 flops::

    16   67.2  156.0   39.5  187.4 ^ u_pipe_gate.u_icg/GCLK (ICGx5_ASAP7_75t_SL)
     1    1.9   29.2  125.4  312.8 ^ clkbuf_regs_1_/Y (BUFx12_ASAP7_75t_SL)

The root gate then drove 67 fF with a 156 ps slew, and the first tree buffer took 125 ps. The pipeline branch
spread from 271 to 441 ps, and the leaf balance ended with the latest register at 505 ps and 2,554 delay cells.
Moving each gate up the tree by one level for itself and one for its tree, as the design review's CG2-1 had
warned, piled gates onto the upper nets and did not bring the pipeline branch below 425 ps.

Tree over the registers alone
-----------------------------

The tree stage now moves each gate's registers to the gate's clock net while the tree is built, so the tree
builder sees registers only. After the tree, each gate takes its registers back and its clock pin goes on the input
net of the leaf buffer that held most of them, in the place of a leaf buffer. A group of more than 40 flops gets a
buffer level of its own and its gate goes one level higher. A net takes at most twelve gates, and a gate that finds
its net full goes to the nearest net of that level in its branch.

Two faults showed on the way. A check for macros behind a clock gate of their own also matched the macros on the
root gates' nets, so those macros were left to the tree builder's separate macro tree, which reached the remap
macro through 177 ps of wire (437 ps slew at its clock pin). The check was removed. With BUFx8 below the gates in
groups of 20, the gate and the buffer took 94 ps against 75 ps for the two tree levels they replace, so the groups
were made 25 flops on BUFx16f.

=====================================  =================  =================  ==================
Trial                                  Latest register    Leaf spread        Leaf delay cells
=====================================  =================  =================  ==================
gates as sinks                         505 ps             (not converged)    2,554
tree over registers, BUFx8 groups      360.7 ps           336.7 to 360.7     1,698
tree over registers, BUFx16f groups    352.0 ps           326.8 to 352.0     1,404
=====================================  =================  =================  ==================

The last trial is 12 ps over the 350 ps budget at this stage, against release 1.1's 340.4 ps, which lost 6 ps to
routing.

Hold buffers at the tree stage
------------------------------

With the register gates the data paths lose their hold muxes, so more of them are short. The tree-stage repair of
the last trial (func at SS and FF, 8 ps margin) placed 1,488 ``BUFx2`` hold buffers. With the kit's ``HB1xp67`` to
``HB4xp67`` hold cells allowed in hold repair alone, the same database needed 608 (``RSZ-0032``), with the same slack
(hold +8.0 ps at FF, setup +20.1 ps at SS). The flow now allows them in every hold repair.

A trial without register gates was started beside these, but from a copy of the tree script that still held the
macro fault, and it was stopped at global route. Its figures (2,490 leaf delay cells, 2,176 hold buffers at the
tree stage) belong to that fault and are not used.

What was not run here: detailed route, extraction and sign-off of any of these trials. The build of commit
``d0b5a39`` takes the last trial's tree to sign-off.
