Power baseline of release 1.1
=============================

Release 1.3 is meant to recover power and area, so we measured where the power and the hold buffers of release 1.1
are. Every figure below comes from the 1.1 build of run ``signoff_fifth`` (``build/flow/final.odb``,
``final.spef`` and the stage databases) and from the last sign-off of that database, ``make signoff`` at commit
``9b0faec`` (``build/signoff/aveiro_tsu/report.json`` and ``power/instances.tsv``). The own scripts ran from an
export of commit ``9088bb4``, so the testbench is the one that matches the 1.1 netlist, with the scripts of this
record copied in. All power is at SS (0.63 V, 100 C) in mode ``func``.

Commands:

* ``scripts/power_ratio build/flow/final.odb build/flow/final.spef --threads 4``, with the state-weighted leakage
  described below. It writes ``instances_full.tsv`` and ``instances_idle.tsv`` to its work folder.
* ``scripts/power_units.py build/flow/final.odb --table TITLE=TABLE``, once with sign-off's
  ``power/instances.tsv`` and once with the two window tables and ``--masters 12``.
* ``scripts/slvt_share build/flow/final.odb``.
* ``scripts/hold_buffers.py`` on the stage databases from ``8_scan_order`` to ``final``.

Power by group
--------------

Sign-off runs the whole workload (55,683 ns, core_clk at 1.25 ns) and adds the specification's macro estimates
(3 mW for each 256x128 macro, 2 mW for each 256x64 macro and 1 mW for the FIFO, 19 mW in all) to the Liberty power
of the macros. ``scripts/power_ratio`` takes two windows of the same workload: full load (3,683 to 50,188 ns,
37,204 core_clk cycles) and idle (50,858 to 52,858 ns, 1,600 cycles, traffic and relocation stopped, clocks
running). Its macro row is the Liberty power alone.

========================  ===============  ===============  ===============
Group (mW)                Sign-off         Full load        Idle
========================  ===============  ===============  ===============
Clock                     8.69             10.35            1.61
Sequential                6.23             7.36             0.74
Combinational             2.39             2.85             0.18
Standard cells            17.31            20.55            2.52
of which leakage          0.64             0.93             1.01
Macros, Liberty           19.36            22.72            1.16
Macros, estimates         19.00            not counted      not counted
Total                     55.67            43.27            3.68
========================  ===============  ===============  ===============

The sign-off column is report.json (``clock_``, ``sequential_``, ``combinational_`` and ``macro_power_mw``), with
the standard-cell leakage summed from ``power/instances.tsv``. Its leakage is weighed the way OpenSTA weighs it
(see below), so it is low by the same cause as the old window figures. The window columns give the state-weighted
leakage. Clock is OpenSTA's clock network, the cells whose outputs are all clock nets (controllers, gates and tree
buffers).

In the idle window the clock gates and the trees below them (1,838 cells) take 0.55 mW, 21.9% of the idle
standard-cell power, and 0.548 mW of that is leakage.

Power by unit
-------------

Cells are given to units by the rules of the layout picture (``flow/layout_dump.py``): a register by the unit
prefix of its name, a top-level register by the first word of its name, and a gate by majority over the labels of
its loads. One rule was added. Every cell that drives a clock net is counted with the clock tree, because the
picture's rules give the upper tree levels, whose loads carry no label, to the top level.

=========================  ======  ==========  ==========  ==========
Unit (mW, with leakage)    Cells   Sign-off    Full load   Idle
=========================  ======  ==========  ==========  ==========
macros (Liberty)           9       19.36       22.72       1.16
clocks and resets          1,741   7.62        9.05        1.45
top-level (other)          6,018   1.98        2.34        0.38
u_hazard                   6,814   1.46        1.74        0.05
top-level tracker_*        7,119   1.33        1.58        0.09
u_read_count               9,174   1.18        1.41        0.07
top-level reloc_*          5,356   0.69        0.84        0.04
u_reloc                    3,351   0.48        0.59        0.03
u_read_tracker             2,036   0.39        0.47        0.02
u_flash_out                1,907   0.39        0.47        0.02
u_regs                     2,676   0.37        0.43        0.07
u_remap                    1,514   0.31        0.36        0.01
top-level fill_*           1,465   0.28        0.33        0.01
u_directory                1,725   0.19        0.23        0.01
u_dram_fifo                891     0.18        0.21        0.02
u_host_if                  2,657   0.18        0.19        0.16
u_fill                     1,512   0.14        0.17        0.01
u_completion               1,201   0.14        0.15        0.09
=========================  ======  ==========  ==========  ==========

The clocks and resets take 44% of the standard-cell power at full load and 57% when idle. The one flop of
``u_core_reset_seen`` (below 0.001 mW) and the 94,211 taps, tie cells, fillers and decaps (below 0.001 mW) are left
out of the table. In the idle window the host interface, the completion path and the register block still switch
(0.15, 0.08 and 0.05 mW dynamic), because the skid buffer, the completion capture and the control and status
registers stay on the ungated branch of ``core_clk``.

Threshold mix
-------------

``scripts/slvt_share`` counts 57,158 logic cells in the final database. The power columns are standard-cell power
from the same tables as above.

=========  ======  ======  ==========  =======  ==========  ==========  ==========
Flavour    Cells   Share   Area (um2)  Share    Sign-off    Full load   Idle
=========  ======  ======  ==========  =======  ==========  ==========  ==========
LVT (L)    14,597  25.5%   3,670.84    45.3%    7.63 mW     9.02 mW     0.84 mW
RVT (R)    40,529  70.9%   4,096.76    50.6%    1.06 mW     1.25 mW     0.10 mW
SLVT (SL)  2,032   3.6%    334.33      4.1%     8.63 mW     10.28 mW    1.59 mW
=========  ======  ======  ==========  =======  ==========  ==========  ==========

The SLVT cells are the clock tree (1,632 of them drive a clock net) and take half the standard-cell power. The LVT
cells are the 8,369 scan flops (``SDFHx1_ASAP7_75t_L``) and the buffers of the placement repair. The RVT cells are
most of the logic and draw 6% of the power.

Hold buffers
------------

``scripts/hold_buffers.py`` counts an instance as a hold buffer when its name is ``hold`` and a number, the name
that the resizer gives every buffer of a hold repair, and its master is a one-input, one-output buffer. The stage
that placed it is the first database that holds its name. The counts per stage equal the ``RSZ-0032`` lines of the
stage logs (1,065, 412, 3,817 and 120). A buffer sits on a scan link when everything that it reaches through
buffers is a scan input (``SI``) and the net behind it, through buffers, is driven by a flop output.

================  ======================  =============  ======  ==========
Stage             Mode (corners)          Margin, cap    Placed  Scan links
================  ======================  =============  ======  ==========
9_cts_repair      func (SS, FF)           10 ps, 20%     1,065   175
9_hold_shift      shift (SS, FF)          20 ps, 10%     412     215
9_hold            capture (SS, FF)        20 ps, 10%     3,817   3,390
10_groute         func (SS, FF)           20 ps, 20%     120     93
11_droute         none                                   0       0
12_eco            func, shift, capture    5 ps, 5%       0       0
final             none                                   0       0
all in final                                             5,414   3,873
================  ======================  =============  ======  ==========

The ECO passes time shift at FF alone and func and capture at SS and FF. No hold buffer was removed or resized
after it was placed. By what they reach in the final database, 4,051 buffers feed scan inputs only, 1,006
functional pins only, 135 macro inputs and 222 both scan and functional pins. All are ``BUFx2_ASAP7_75t_R``:
394.7 um2 (4.9% of the logic cell area), 0.076 mW dynamic and 0.010 mW leakage at full load.

The capture session placed 70% of the hold buffers, 3,390 of them on scan links. Its hold before repair was -0.9 ps
at FF, and 4,056 endpoints were below the 20 ps margin (``9_hold.log``), so most of the count comes from the margin.
These scan links are real in shift. The shift session holds ``scan_en`` at 1, and OpenSTA passes no clock edge
through a clock gate whose ``SE`` is held at 1 (the note in ``flow/eco.tcl``), so that session leaves the registers
behind the gates untimed. The capture session times their scan inputs all the same, because the kit's scan flop has
a hold arc on ``SI`` without a ``when`` condition beside the two that need ``SE``. Tracing the clock pin of every
scan flop that the buffers placed from the capture session on feed (a one-off OpenDB trace on ``final.odb``, not
kept) puts 3,667 of the 3,704 flops behind a root gate: 1,564 tracker, 1,327 pipeline, 629 engine, 128 FIFO read and
19 statistics. Sign-off times hold to scan inputs in every mode, and its worst hold endpoint is a scan input in
func, shift and capture alike (``reloc_old[173]$_DFFE_PP_/SI``, +7.8 ps at FF). A hold exception on ``SI`` outside
shift would therefore leave these links untimed before routing. The levers for release 1.3 are the test-mode margin
and the number of links that cross between clock leaves.

Leakage of the two windows
--------------------------

``scripts/power_ratio`` in ``make signoff`` gave 0.98 mW of leakage in the idle window and 0.63 mW at full load,
for the same cells at the same corner. The leakage tables of ASAP7 are state-dependent, and each entry names a
state of every pin, outputs included. OpenSTA weighs an entry by the product of the duties of the pins that it
names, as if they were independent. An output is not independent of its inputs, so for a toggling net most of the
weight is lost. A ``BUFx16f_ASAP7_75t_SL`` clock buffer has 518.5 nW for ``A * Y`` and 713.1 nW for ``!A * !Y``.
With a duty of 0.5 on both pins OpenSTA gives 0.25 x 518.5 + 0.25 x 713.1 = 307.9 nW, where the buffer draws
615.8 nW. A static net keeps the whole weight, so the idle window, in which most nets stand still, lost only
0.03 mW. A buffer below the pipeline gate in the full-load and idle reports (internal, switching, leakage and
total power in W, then the duties)::

    INSTANCE clkbuf_2_2_0_pipe_clock BUFx16f_ASAP7_75t_SL 1 7.312866273423424e-6 6.307798230409389e-6 3.079080670431722e-7 1.3928573025623336e-5 A=0.500 Y=0.500
    INSTANCE clkbuf_2_2_0_pipe_clock BUFx16f_ASAP7_75t_SL 1 0.0 0.0 7.131300208129687e-7 7.131300208129687e-7 A=0.000 Y=0.000

Sign-off's own table shows the same on an inverter: ``_48548_`` (``INVx1_ASAP7_75t_R``, duty of A 0.899) is
charged 781.6 pW, which is 0.899² x 961.1 + 0.101² x 453.2 pW. Weighing each state by the duty of the input
alone gives 909.8 pW.

Fix. ``scripts/power_report.tcl`` now lists every leaf instance with its power and the duty of each signal pin, and
``scripts/power_ratio`` weighs each cell's leakage table again (``scripts/power_leakage.py``). Inputs, and the
outputs of flops and clock gates, are independent states, and every other output follows its Liberty function. The
leakage so weighed replaces OpenSTA's in each group and in the ratio. Two checks hold the new figure to the tool's:
the instance rows must add up to report_power's groups within 0.1%, and the same tables weighed OpenSTA's way must
give OpenSTA's leakage within 0.2% (the duties come with three decimals). In both windows they gave OpenSTA's figure
to 0.0001 mW, which also shows that the tool weighs the states as described.

==============================  =============  =============
Figure (SS)                     Before         After
==============================  =============  =============
full-load leakage               0.632 mW       0.927 mW
idle leakage                    0.985 mW       1.015 mW
full-load standard cells        20.253 mW      20.549 mW
idle standard cells             2.495 mW       2.525 mW
idle over full load             12.32%         12.29%
==============================  =============  =============

The idle window still leaks 0.087 mW more than full load, and that is physical. A stopped clock tree stands low,
and the kit's clock buffers leak most with the input low (713.1 against 518.5 nW for ``BUFx16f_ASAP7_75t_SL``), so
the clock group goes from 0.543 to 0.608 mW. The gated scan flops stand with ``CLK`` low, where
``SDFHx1_ASAP7_75t_L`` leaks 21.6 to 32.1 nW against 18.0 to 26.5 nW with ``CLK`` high (``_89983_`` gives 26.5 nW
at full load and 30.5 nW idle), so the sequential group goes from 0.202 to 0.223 mW. The combinational leakage
is 0.182 and 0.183 mW.

``build/power_ratio/`` of the last ``make signoff`` holds the ECO's run and not the base design's, since both
designs' runs used that folder and the ECO ran last (its netlist holds the ECO nets). The script now gives each
database a folder of its own under ``build/power_ratio/``.

Checks on bad inputs:

* ``scripts/power_ratio`` with ``FLOW_HOME`` on a copy of the platform whose ``BUFx2_ASAP7_75t_R`` names a pin
  ``Z`` in a leakage state: ``error: leakage tables: BUFx2_ASAP7_75t_R: leakage state reads unknown pins Z``,
  ``POWER RATIO FAIL``, exit 1. With a missing database it exits 1 too.
* ``scripts/hold_buffers.py`` with a missing database, and with a file that is not a database, exits 1 with
  ``HOLD BUFFERS FAIL``. ``scripts/power_units.py`` with a missing table exits 1.

Not run or not checked
----------------------

* The state weighing takes the inputs of a cell as independent, as OpenSTA does, so correlated inputs (a mux
  select and its data, the two inputs of a flop's scan mux) are still approximate. The flop output is also taken
  as independent of its inputs.
* States that no table entry names take the cell's default value: those of the clock gate (``ICGx5``) with the
  clock low and the output high, and 12 of the 32 states of the set-reset flop ``DFFASRHQNx1``. They carry
  0.0004 mW at full load and nothing idle.
* Sign-off's leakage figure (1.80 mW with the macros) is weighed OpenSTA's way and was left as it is.
* The macro powers are the macros' Liberty figures and the specification's estimates, not measured.
* No build with a smaller test-mode hold margin was run, so what it would save is not known.
