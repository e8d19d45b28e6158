Sign-off, seventh run: second build of release 1.3
==================================================

A clean clone of commit ``682e515`` was built in an empty build folder by one uninterrupted ``make signoff
SIGNOFF_FLAGS=--record FLOW_THREADS=8``. Against run signoff_sixth it keeps the DRAM FIFO's read-side words off the
register gates, cuts spread clock nets at the tree stage, lifts the gates of the latest leaves one level, uses LVT
delay cells and gate buffers (runs/clock_slew_trials.rst), and copies a gate's latch in the capture simulation only
while its clock is high. The own checks were also run from the same clone beside the sign-off, on the same
database. The hand-off views in the clone were still release 1.1's, so ``rebuilt`` stayed open in this run. Commit
``7984a5a`` carries this build's views and the pending list that this run left (see the end).

Flow
----

Every stage ran once. Detailed route ended with no violation and no stage met DRT-1231. The routed ECO rerouted 97
nets of neighbouring cells for func and 119 for shift, each ending with no violation and no retry.

=============  =========  ===========================================================================
Stage          Time       Result
=============  =========  ===========================================================================
tree           198 s      178 register gates, 371 buffers below gates, 184 slew cuts, 26 gate moves,
                          1,281 leaf delay cells
tree repair    90 s       598 hold buffers, setup +22.5 ps SS, hold +5.6 ps FF at global route
test modes     84 s       9 hold buffers
global route   123 s      132 hold buffers, no overflow
detailed       1,925 s    0 violations; setup +5.8 ps SS, hold -0.2 ps FF (flow's view)
recovery       279 s      10,653 cells to a slower flavour kept, 2,966 given back
ECO            2,410 s    34 hold buffers; setup +6.5 ps SS, hold +6.0 ps FF
=============  =========  ===========================================================================

Sign-off
--------

::

    FAIL  crossings    11 of 12 items passed
            fail pending/*: nothing fails under the pending row aveiro_tsu:crossings: remove the row
    FAIL  clocks       27 of 28 items passed
            fail pending/*: nothing fails under the pending row aveiro_tsu:clocks: remove the row
    OPEN  rebuilt      1 of 7 items passed
    SIGNOFF FAIL aveiro_tsu (not signed off): 25 passed; failed: crossings, clocks; open: rebuilt

Both failures are pending rows that the run no longer needed: the reset crossings into the gate enables are gone,
and the worst register clock slew is 55.7 ps at TT (``u_read_tracker.entry_phys[4][78]``) with none of the 8,460
pins over 60 ps, against 136.1 ps and 951 pins in run signoff_sixth. Every other group passed: setup and hold in
every mode and corner (63 of 63, setup +6.5 ps, hold +6.0 ps), equivalence, the testbench and the gate-level
testbench (24 of 24), coverage, mutants (27 of 30 and 18 of 20), routing, LVS, the default DRC draw, IR drop
(0.97%), power and the goals (``power_mw`` 50.22, ``cell_area_um2`` 6,839.4). ``--record`` wrote 21 figures to
runs/signoff.csv.

Own checks
----------

==================  ======  ================================================================================
Check               Result  Figure
==================  ======  ================================================================================
scan_shift          pass    12 chains, 8,365 flops
capture_sim         pass    3 patterns, 8,365 chain flops, 185 clock gates with the reference's pulses
scan_report         pass    95 flops off the chains, each for a known reason
shift_exceptions    pass
idle_probe          pass    RTL and synthesized netlist
reset_xcheck        pass
occ_sim             pass
slvt_share          pass    885 of 40,554 logic cells (2.18%)
hold_buffers        pass    773 (1,500 at most)
floorplan           pass
clock_tree          fail    core_clk insertion 333.1 to 402.5 ps (350 at most), skew 69.4 ps (80 at most)
power_ratio         fail    idle 2.184 mW over full load 13.948 mW, 15.66% (15% at most)
==================  ======  ================================================================================

The latest register is a tracker entry at 402.5 ps. The tree stage read 375.8 ps, so routing added 27 ps, and the
gates above the latest leaves had already been lifted once. Skew now passes, because the leaf balance no longer
chases leaves that clock a gate. The idle ratio fell from 16.11% to 15.66%. In the idle window the clock group
still leaks 0.585 mW of 2.184 mW, and the free-running trunk, the ungated branch and the register domain keep
toggling. Full load fell by 0.30 mW.

Power and area
--------------

=========================================  ===============  ===============  ===============
Figure                                     Release 1.1      signoff_sixth    This run
=========================================  ===============  ===============  ===============
sign-off power, standard cells             17.31 mW         12.10 mW         11.86 mW
sign-off power with macros and estimates   55.67 mW         50.46 mW         50.22 mW
sign-off clock group                                        7.67 mW          7.33 mW
sign-off standard-cell leakage             0.64 mW          0.55 mW          0.49 mW
full-load standard cells (power_ratio)     20.55 mW         14.25 mW         13.95 mW
idle standard cells (power_ratio)          2.52 mW          2.30 mW          2.18 mW
idle over full load                        12.29%           16.11%           15.66%
standard-cell area, logic and tie cells   8,106.8 um2      6,644.0 um2      6,839.4 um2
synthesized cells (sign-off's count)      49,913           36,075           36,149
placed logic cells                         57,269           40,182           40,554
hold buffers                               5,414            876              773
SLVT share of logic cells                  3.6%             5.98%            2.18%
setup, SS (sign-off)                       +9.3 ps          +9.9 ps          +6.5 ps
hold, FF (sign-off)                        +7.8 ps          +6.0 ps          +6.0 ps
core_clk insertion, routed, SS             280.7 to 334.1   309.1 to 394.1   333.1 to 402.5
core_clk skew                              53.4 ps          85.0 ps          69.4 ps
mem_clk insertion                          182.4 to 203.2   182.0 to 210.0   171.2 to 200.2
clock slew at the registers, TT            44.3 ps          136.1 ps         55.7 ps
=========================================  ===============  ===============  ===============

The cell area rose by 195 um2 against signoff_sixth: 371 LVT BUFx16f below the gates, where signoff_sixth had 212
SLVT ones, and 184 slew cuts, less 123 delay cells. Standard-cell power fell by 0.24 mW, most of it in the clock
group.

Layout
------

.. image:: signoff_seventh.png

The final database drawn by ``make layout_image``: standard cells coloured by the unit whose registers they feed.

DRC draws
---------

Sign-off's default draw and ``--seed`` 1 to 29, each a run of its own with its own output folder on this database
(``signoff run signoff/aveiro_tsu.toml --only drc --seed N -j 1``), passed, with 59 windows each. Together they
cover 65.7% of the die by ``scripts/drc_windows.py`` (18,532 of 28,188 um2; 51.8% after the first six draws and
61.2% after eighteen). With ``--macros`` on sign-off's DEF, 82.9% of the area outside the nine macros is covered
(17,460 of 21,063 um2), and 1,072 of the macros' 7,125 um2, which are black boxes with no layout. The 90% aimed at
was not reached::

    die 28188 um2, covered by at least one draw 18532 um2 (65.7%), by more than one 16832 um2
    9 macros, 7125 um2; outside them 21063 um2, covered 17460 um2 (82.9%); inside them covered 1072 um2

At the views commit
-------------------

``make signoff`` ran again at commit ``7984a5a``, which carries this build's views and the cleared pending list,
in a clean clone whose build folder was a copy of this run's (every flow stage up to date by its content stamp)::

    PASS  rebuilt      7 of 7 items passed
    PASS  crossings    11 of 11 items passed
    PASS  clocks       27 of 27 items passed
    SIGNOFF PASS aveiro_tsu: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    failed: clock_tree power_ratio

Its own checks gave the same results as the table above. ``signoff run --release`` was not run, because two own
checks miss their targets.

Not checked
-----------

* This run's own make signoff also ran the own checks after the sign-off; the table above is from the checks run
  beside it on the same database.
* ``rebuilt`` was open here and is judged by the run at commit ``7984a5a``.
