Sign-off, eleventh run: release 1.5 repaired in the flow after routing
======================================================================

Run signoff_eleventh lays out release 1.5 again from threshold recovery on, with the flow inputs of ``40d3659``. It
continued the build folder of run signoff_tenth (runs/signoff_tenth.rst) in the main checkout with ``make views
FLOW_THREADS=8``: synthesis to detailed routing were up to date by their content stamps, and recovery (whose
extraction session now reads the shift constraints through ``flow/mode_constraints.tcl``), the routed ECO, the new SS
shift pass, the clock balance, final, GDS and views ran. The ECO and the stages after it started at ``b8e2e1f``;
the clock balance started once after the ECO, at ``b8e2e1f``, and was stopped in its first sessions once the ECO's
shift reports showed the misses at SS below. The SS shift pass and the clock balance then ran at ``40d3659``, and
final, GDS and views after them. Commit ``5fde8dc`` carries the views. ``f16dad1`` changes only a comment in
``flow/eco.tcl``.

Causes found
------------

* Routing and DRC: the clock balance's first session of run signoff_tenth read ``12_eco.odb``, ran
  ``extract_parasitics`` and wrote ``12_clock_balance.odb``. Extraction rewrites every wire of the database and
  drops the router's patches. Written as DEF, ``12_eco.odb`` held 1,117,925 wiring lines and
  ``12_clock_balance.odb`` 215,659, with 41,256 of 41,274 nets differing; final, GDS and views took the second.
  No session of the stage extracts now (``b8e2e1f``). The final DEF of this run holds 1,159,433 lines in its nets
  section. ``flow/eco_parasitics.tcl`` and ``flow/final.tcl`` extract too, and write no database after it.
* Output hold of the register port in shift: every routed session read the shift constraints with ``scan_en``
  held at 1. An ICG then passes no clock edge in OpenSTA, so the gated registers were out of the mean ``scan_clk``
  arrival, and the port budgets took ``tracker_release[24]`` (335 ps at FF) as reference where sign-off took
  ``u_host_if.unit_write_data[6]`` (341.8 ps). A probe that read the SDC with ``scan_en`` free on run
  signoff_tenth's balance database gave sign-off's figures exactly (``reg_rdata[3]`` -5.8 ps, 8 endpoints). The
  register domain was clocked about 100 ps ahead of that register at FF, so the outputs held by a few picoseconds
  of hold buffers.

Flow
----

=============  =========  ===========================================================================
Stage          Time       Result
=============  =========  ===========================================================================
recover        611 s      reran for its new input; setup +10.1 ps, hold +7.0 ps, 12,674 swaps kept
ECO, func      34.3 min   8 slew buffers and one resize, 126 nets routed again
ECO, shift     36.0 min   11 delay buffers on the register clock mux's scan leg (middle 260.3 to
                          366.9 ps against a mean of 369.8 ps at FF), 59 hold buffers for -43.6 ps at
                          FF, 480 nets routed again
ECO, capture   35.4 min   5 hold buffers and one slew buffer for +2.1 ps at FF, 59 nets routed again
ECO stage      7,859 s    shift hold -50.5 ps SS, -8.8 ps FF on 22 paths from ``u_regs.core_read_data``
                          into ``reg_rdata`` flops; every other mode and corner met
SS shift pass  2,291 s    20 hold buffers, 163 nets routed again in 32.5 min; shift hold +7.5 ps SS,
                          +5.0 ps FF
clock balance  719 s      the same 41 threshold swaps as in signoff_tenth, nothing given back;
                          330.4 to 389.7 ps at SS
final          168 s      setup +11.5 ps SS, hold +6.9 ps FF
GDS, views     450 s      LEF, func and capture SDC unchanged
=============  =========  ===========================================================================

At SS the register domain's middle came 84 ps after the ``scan_clk`` mean (656.6 against 572.1 ps): the 11 LVT
BUFx2 cells on the scan leg take about 9.7 ps each at FF and 20.5 ps at SS, and the core registers' path slows
less. Sign-off's ``slack`` group, run on a final database written from ``12_eco.odb`` in a scratch checkout of its
own, failed hold in shift on those 22 paths (-50.5 ps SS, -27.3 ps TT, -8.8 ps FF) and passed the register port's
output hold at every corner. The SS shift pass (``40d3659``) repaired them.

Sign-off
--------

``signoff run signoff/aveiro_tsu.toml -j 8 --record`` in the main checkout at ``3b857ce`` (``5fde8dc``, which
carries the views of this run, with the plan and integration text of this layout), 3,063 s for its longest group (rtl)::

    SIGNOFF PASS aveiro_tsu: 29 passed; not applicable: frozen, antenna, levels, faults, record

``--record`` wrote 21 figures to runs/signoff.csv: ``power_mw`` 49.133, ``cell_area_um2`` 7,022.7, ``synth_cells``
37,152 (34,251 logic cells against the 50,000 planned), setup +11.5 ps (SS), hold +6.4 ps (shift, FF). Slack 63 of
63: hold in shift +7.5 ps SS, +15.8 ps TT, +6.4 ps FF; output hold in shift +46.8 ps at FF (``flash_cmd_data[15]``,
every register port endpoint above it). Routing 5 of 5, DRC 0 markers in the judged rules on the default draw of 59
windows, IR drop 0.76% VDD and 0.71% VSS, coverage 100% lines and 99.4% branches, mutants 28 of 30 and 18 of 20
(survivors 11, 20; 95, 105), gatesim 24 of 24, rtl 7 of 7, crossings 12 of 12, clocks 27 of 27, rebuilt 7 of 7.
``signoff run --only drc --seed 1`` and ``--seed 2``, each with its own output folder, found 0 markers in the
judged rules too; ``scripts/drc_windows.py`` counts 43.2% of the die covered by the three draws (56.6% outside the
nine macros).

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
clock_tree          FAIL    core_clk 330.4 to 389.7 ps at SS against 350 (5,942 sinks over), skew 59.3 ps;
                            mem_clk 171.7 to 199.3 ps, 27.6 ps
slvt_share          pass    0.89% of 41,259 logic cells
power_ratio         pass    idle 1.677 mW over full load 12.651 mW = 13.26% (limit 15%)
floorplan           pass    chains of 833 flops at most
hold_buffers        pass    827 (at most 1,500): 815 HB4xp67 and 12 BUFx2
==================  ======  ================================================================================

``make clock_report`` on the final database (func; scan_clk in shift reaches only the 492 ungated and
register-domain sinks in OpenSTA with ``scan_en`` held):

========  ======  =====  =====================  ==========  ========
Clock     Corner  Sinks  Min below controller   Max         Skew
========  ======  =====  =====================  ==========  ========
core_clk  SS      8407   330.4 ps               389.7 ps    59.3 ps
core_clk  TT      8407   244.8 ps               300.8 ps    56.1 ps
core_clk  FF      8407   195.8 ps               256.4 ps    60.6 ps
mem_clk   SS      189    171.7 ps               199.3 ps    27.6 ps
reg_clk   SS      88     333.3 ps               338.4 ps    5.1 ps
========  ======  =====  =====================  ==========  ========

Before and after, on the final database:

===========================  ===========================  ==============================
Figure                       release 1.5, signoff_tenth   release 1.5, signoff_eleventh
===========================  ===========================  ==============================
sign-off                     FAIL (slack, routing, drc)   PASS, 29 groups
hold in shift, FF            -5.8 ps (output, reg_rdata)  +6.4 ps; output hold +46.8 ps
routing, DRC                 6,411 items; 12,063 markers  0; 0 on three draws
core_clk insertion, skew     330.5 to 389.7 ps, 59.3 ps   330.4 to 389.7 ps, 59.3 ps
hold buffers                 830                          827
idle over full-load power    13.25%                       13.26%
===========================  ===========================  ==============================

.. image:: signoff_eleventh.png

The final database drawn by ``make layout_image``: standard cells coloured by the unit whose registers they feed.
