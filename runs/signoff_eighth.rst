Sign-off, eighth run: first build of release 1.4 (stopped in the ECO stage)
==========================================================================

A clean clone of commit ``8598740``, the repaired RTL of release 1.4, was built in an empty build folder by ``make
views FLOW_THREADS=8``. The flow scripts, constraints and settings are those of run signoff_seventh. The routed ECO
stage failed in its capture pass, so no final database, GDS, views, sign-off or own check on the layout exists from
this run. The checks below that need a routed database took the recovered database in its place.

Flow
----

=============  =========  ===========================================================================
Stage          Time       Result
=============  =========  ===========================================================================
synthesis      79 s       37,094 cells, 8,630 flops (8,412 in release 1.3), 185 clock gates
placement      589 s      check_floorplan PASS, ``signoff run --early`` 5 groups PASS
tree           565 s      178 register gates, 392 buffers below gates, 198 slew cuts, 20 gate moves,
                          2,303 leaf delay cells; latest register 412.2 ps at the tree stage's estimate
tree repair    276 s      615 hold buffers, setup +17.1 ps SS, hold +3.7 ps FF
test modes     232 s      10 hold buffers
global route   341 s      89 hold buffers, 58 repair buffers, no overflow; setup +20.3 ps SS, hold +8.0 ps FF
detailed       5,375 s    0 violations (58,342 after the first pass)
recovery       622 s      2,775 swaps to a slower flavour kept, 10,575 given back; setup -1.1 ps SS,
                          hold +2.3 ps FF
ECO, func      37.0 min   5 hold buffers, 1 slew buffer, 2 cells resized, 116 nets routed again
               (route)
ECO, shift     39.9 min   124 hold buffers for -58.6 ps at FF, 674 nets routed again
               (route)
ECO, capture   failed     setup -10.6 ps SS at ``register_gate_4/ENA``; repair stopped on RSZ-0074
=============  =========  ===========================================================================

The capture pass found six setup misses at SS after the shift pass had placed its hold buffers, and its
``repair_timing`` stopped at once:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_43872_/Y' and net '_19132_' at
   grid (178695, 62985): found route to 1 pins, expected 17
   Error: eco.tcl, 74 RSZ-0074

The repair estimates wires from the global routes, and the message says that after the two routed passes the
global route of this net reaches one of its 17 pins. The cause was not traced further. It was not seen in the
earlier builds and is not mended yet. The ECO stage has to be
made robust to it (for example by routing the stale nets globally again before the repair) and run again.

Detailed routing took 2.8 times as long as in run signoff_seventh (1,925 s), and so did every other stage that both
runs timed: the tree 565 s against 198, its repair 276 against 90, global route 341 against 123. The design grew by
945 synthesized cells and 218 flops only, so the machine (a 2.0 GHz Xeon, shared with simulations of the same
session) is the likely cause rather than the layout. Each routed ECO pass took about 40 minutes.

The tree stage reports the same core_clk insertion as release 1.3 (382 to 412 ps at its estimate against the 350 ps
budget), and the leaf balance needed 2,303 delay cells against 1,281. That is the known miss of signoff/pending,
which this run does not change.

Checks on this build
--------------------

* Crossings: with the recovered database standing in for the final one, the check first failed on one unlisted
  crossing, ``fifo_write_ptr[5]`` to ``u_dram_fifo.u_wr_ptr_sync.meta[5]``. The fill unit now reads the write
  pointer, so synthesis keeps the Gray pointer's top bit in the binary pointer's flop. With that flop listed
  (``db22d15``) the check passed 12 of 12. Structure 7 of 7 and equivalence 6 of 6 passed on the same pair.
* ``scripts/scan_report.py`` on the placed database: PASS with 8,578 flops on 12 chains and 100 off them
  (20 clock controller, 12 reset synchronizer, 48 spare, 20 synchronizer first stage) after the report learned the
  register port's stretched reset synchronizer and the first stages that sample a reset synchronizer (``46a8b58``).
  The previous script failed on four flops.
* ``scripts/idle_probe`` on the synthesis: it first stopped on the missing Gray flop, then failed two checks in the
  mem_reset run, where four FIFO writes took the pointer from 63 to 0 within 32 cycles of a reset. After the fix of
  ``bc66d36``: PASS, 26 checks. Mutant 20 still fails it.
* Function (``signoff run --only design,bench,coverage,mutants``): bench 18 of 18 items, coverage 3 of 3, mutants
  27 of 30 and 18 of 20. The survivors are 5 (a new one: in ``tsu_fill``, the index compare of the transfer notice
  during a mem blackout stuck at 1), 11 and 20, and 95 and 105 among the control mutants.
* ``scripts/reset_xcheck``, ``scripts/occ_sim`` and the reference model's tests pass.

Not run
-------

The repaired capture ECO pass, the final stage, GDS, views, sign-off, the own checks on the layout and the DRC
draws. The hand-off views stay those of run signoff_seventh (release 1.3).

The picture shows the routed database after recovery (``flow/layout_dump.py`` and ``flow/layout_render.py`` on
``11_recover.odb``), coloured by unit as in run signoff_seventh.

.. image:: signoff_eighth.png
