Designed clock tree
===================

The first trial left the clock controllers and root gates wherever global placement put them, and let the tree
builder balance everything below the pin. The builder treats the root gates as macro sinks and the ungated
registers as a second tree, then pads the register tree with up to ten delay buffers to match. We reran the tree
stage alone (about two minutes at two to four threads) on the stitched placement and read the arrivals per
branch, at SS with clock wires estimated on M5.

What the tool did, from the tree log and the paths:

* ``CTS-0011 Clock net "core_clock" for macros has 4 sinks``: the root gates and 486 ungated registers shared one
  net, so each root gate hung at a leaf of the ungated tree and arrived 277 ps after the pin.
* With ``-clk_nets`` per branch, the builder moved every branch driver (the root gates too) to the centre of its
  sinks (``u_pipe_gate.u_icg`` from x = 147.6 to 102.9 um), leaving a 40 fF unbuffered trunk from the controller.
* Some registers hung on buffers one level above the leaves (50 ps early), and a few on a leaf 75 to 141 um away
  (``tracker_tag[149]``, 45 ps of wire and 138 ps slew).
* A level-4 buffer of the pipeline tree drove 20 leaf buffers over 79 fF, and the far leaf took 126 ps.

Each cause has its own step in ``flow/cts.tcl``, and the clock roots are fixed before global placement in
``flow/clock_roots.tcl``:

#. The controllers and root gates are fixed in the rows next to their clock pin, on SLVT cells (AO22x2, ICGx5),
   before global placement, so the placer pulls the controllers' own logic to them.
#. The ungated registers get their own root buffer beside the root gates, so every branch starts at the pin.
#. Every branch gets a tree of its own (``-clk_nets``), with its root fixed.
#. A tree net whose clock-buffer loads lie more than 60 um from its driver gets a BUFx16f at the centre of the
   far loads.
#. Registers on a non-leaf buffer or more than 30 um from their leaf move to the nearest leaf of their branch.
#. Delay buffers ahead of each early root gate line up the middle of every branch's arrival range with the latest.
   Ahead of the gate a BUFx2 drives one pin, about 16 ps. At the branch root it drove the trunk and added 50 ps.

Core clock arrivals per branch after each change (ps, SS, placement estimate, latest balance round):

=====================================  ============  ============  ============  ============  ============
Run                                    ungated       pipeline      tracker       engines       statistics
=====================================  ============  ============  ============  ============  ============
stock balancing, roots at the pin      442 to 473    343 to 408    337 to 411    358 to 395    421 to 427
branch roots, moved by the builder     345 to 376    353 to 417    348 to 422    312 to 350    241 to 248
branch roots fixed at the pin          263 to 293    295 to 359    309 to 383    249 to 286    201 to 207
leaf repair, balance ahead of gates    283 to 312    274 to 339    283 to 321    283 to 321    301 to 310
same on the stitched placement         296 to 330    275 to 375    305 to 346    304 to 334    318 to 330
long tree nets split at 60 um          284 to 323    280 to 352    288 to 329    293 to 324    307 to 319
=====================================  ============  ============  ============  ============  ============

The last row spans 280 to 352 ps over 8,587 registers and macro pins below the controller (72 ps), against 80 ps
of skew and 350 ps of insertion. Split distances of 40, 50 and 75 um gave 276 to 352, 280 to 352 and 280 to
368 ps. The tree builder's own options (``-balance_levels``, ``-repair_clock_nets``, cluster size 10 to 30 and
diameter 20 to 40 um, buffer distance 50 um) moved the pipeline branch by less than 15 ps or made it later, so
they stay at their defaults. ``mem_clk`` spans 187 to 216 ps after one round.

These are placement estimates. The routed figures come from ``scripts/clock_tree_check`` on the routed database
and its extracted parasitics, and are recorded with the routed run.
