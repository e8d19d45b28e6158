Grid at the FIFO macro
======================

Sign-off of run ``signoff_second`` measured a static drop over the specification's 2.5% on both rails, at the DRAM
FIFO register file::

    drop/VDD: 2.7602 % (at most 2.5), 17.4 mV at u_dram_fifo.u_storage.u_macro (78.802, 10.704)
    drop/VSS: 2.7968 % (at most 2.5), 17.6 mV at u_dram_fifo.u_storage.u_macro (78.802, 9.936)

.. image:: signoff_second_ir.png

Cause
-----

The drop was local to the macro. The next worst pin in the block was a clock buffer at 6.2 mV, and the cells around
the FIFO were at up to 3 mV. The fakeregfile is 6.08 x 16.8 um and takes 4.74 mW in sign-off (its Liberty power
and the specification's 1 mW), so 7.5 mA flows on 102 um2. At the core pitch of 5.4 um only one M5 pair of 0.12 um
crossed it, and that strap met three M6 pairs over the macro. The whole current went up through those few
crossings and then ran 2.6 um along M6 to the M7 strap. The sign-off current file and the grid's resistances give
this path for the worst VDD pin:

=====================================  ======
branch                                 mV
=====================================  ======
M4 pin to the M5 strap (0.55 um)       1.3
V4, two cuts                           2.7
M5 strap to the M6 crossing (2.2 um)   5.0
V5                                     1.5
M6 to the M7 strap (2.6 um)            5.0
V6                                     1.8
total                                  17.3
=====================================  ======

Fix
---

``flow/pdn.tcl`` gives the FIFO a macro grid of its own: M5 pairs at a 1.08 um pitch (five per net over the macro)
and M6 pairs at 2.7 um (six per net), tied to its M4 pins and to the two M7 straps that cross it, with the core
grid's V6 cut pitch. pdngen removes the core's M5 and M6 straps within the 2 um halo. The SRAMs keep the M4 to M5
connection alone.

Method
------

Sign-off's ``ir`` check needs a routed database. On a placed one it stops with ``extraction found no routed net``.
So the script that sign-off writes for ``ir`` was run with ``analyze_power_grid`` on placed databases, with the
instance powers of ``signoff_second``, the kit's resistances, and the M7 pin shapes as sources. On the final
database of ``signoff_second`` it gives sign-off's figures exactly. The flow was rebuilt from the floorplan to
detailed placement with 4 threads (``FLOW_THREADS=4``).

======================================  ==========  ==========
database                                VDD         VSS
======================================  ==========  ==========
signoff_second final, sign-off          2.76%       2.80%
signoff_second final, same script       2.76%       2.80%
signoff_second placement, old grid      2.75%       2.79%
this run's placement, new grid          0.94%       0.79%
======================================  ==========  ==========

.. image:: ir_fifo_grid.png

With the new grid the FIFO is still the worst point, at 5.9 mV, of which the M4 stub, V4 and V6 take 1.3 to
1.9 mV each. Placement and timing are the same as before, since the grid change leaves the rows and taps as they
were (core_clk +8.7 ps, mem_clk +13.6 ps, hold +33.5 ps, 56,824 instances).
``check_floorplan`` and the early sign-off pass, and so do sign-off's ``grid`` and ``macros`` checks on the placed
database (``signoff run --only grid,macros`` with its ``[files] odb`` pointed at it).

Routing and rules
-----------------

Over the macro, supply metal now covers 3.5 of the 16.8 um on M6 (2.0 before) and 1.2 of the 6.1 um on M5 (0.24
before). In the routed ``signoff_second``, 114 signal nets crossed the macro on M6 (640 um of wire) and 11 on M5.
In the band of rows at the FIFO (x = 60 to 100 um, y = 0 to 21 um) the supply metal on M6 fell from 92 to 71 um2,
because the core's M6 straps stop at the halo, and on M5 it rose from 36 to 45 um2. In ``signoff_second`` the three
DRAM pins below the macro turned west on M4 under y = 1.3 um, and the new straps start at y = 2.2 um.

The kit's deck ran on a 32 x 32 um window around the macro, streamed from both placed databases. Every class and
count was the same, except for more V4.M5.AUX.2, V5.M6.AUX.2 and V6.M7.AUX.2 markers. The old grid has those
three classes too, and the DRC check of ``signoff_second`` passed with them. No V6 spacing marker appeared.

Not checked: routing, extraction and sign-off with the new grid. The drop after the clock tree and hold buffers is
also unchecked. With the old grid those cells added 0.01 points (2.75% to 2.76%).
