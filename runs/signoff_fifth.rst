Fifth sign-off: release 1.1
===========================

Run ``signoff_fifth`` is a clean clone of commit ``81dda35`` built with ``make views`` at 8 threads in an empty build
folder. Synthesis to detailed routing ran from that commit in one pass (detailed route 2,245 s). The routed ECO
stage then stopped in its func pass on ``[ERROR DRT-1231] Pin tracker_page\[382\]$_DFFE_PP_/SI does not have access
point``, so commit ``b8f0af3`` changed flow/eco.tcl, and ``make views`` went on in the same folder from the ECO stage.
No input of an earlier stage changed, as their content stamps show (every stage up to ``11_droute`` was reported up
to date). ``make signoff SIGNOFF_FLAGS=--record`` then ran at commit ``2acda15``, whose stage inputs are those of
``b8f0af3``, and wrote runs/signoff.csv.

Verdict: **SIGNOFF PASS** on ``aveiro_tsu``, 29 groups passing, with frozen, antenna, levels, faults and record not
applicable. The release run is below. The routed layout is runs/signoff_fifth.png (``make layout_image``).

Changes from signoff_fourth
---------------------------

* RTL: the register port takes a new request only once the core release has reached it (RF-1 in
  doc/design_review.rst). The new port retry sweep in the core_reset run failed on the frozen RTL with a
  SPARE_PUSH write performed twice.
* Outline fixed at 203.904 x 138.240 um in flow/floorplan.toml, held by ``check_floorplan``.
* Spare cells: 48 groups of ten cells and a tie cell after scan stitching (runs/spares.png, doc/integration.rst).
* Mem tree: the nine delay buffers that line the mem registers up with the core registers in shift now sit on the
  ``scan_clk`` leg of the mem clock controller, ahead of its test mux. The func and capture mem insertion fell from
  309.9 to 330.9 ps to 182.4 to 203.2 ps at SS.
* Pre-route repair: hold margin 20 ps (was 10) at global route and in the test-mode hold stage, slew margin 30%
  (was 20%) at global route.
* Routed ECO: slew margin 10% (was 20%), neighbours of moved cells rerouted, and a retry on DRT-1231.

ECO stage
---------

The first func pass read setup +9.3 ps at SS and hold +7.8 ps at FF after extraction, and at a 20% slew margin
buffered six nets (``added 4 wire BUFx4f_ASAP7_75t_L``, ``added 2 wire BUFx3_ASAP7_75t_SL`` in
12_eco_func_repairs.txt) whose slew no check counts as a miss. Their reroute stopped 21 minutes in on DRT-1231 at a
scan input of an untouched net. With the 10% margin, which still covers the 6% by which sign-off's extraction read
more slew, no pass had anything to mend:

=======  ============================  ===========  =====  =========================================
Pass     Before (flow, extracted)      Nets         Route  After
=======  ============================  ===========  =====  =========================================
func     setup 9.3 SS, hold 7.8 FF      0            none   unchanged
shift    hold 7.8 FF (scan_en free)     0            none   unchanged
capture  setup 9.3 SS, hold 7.8 FF      0            none   unchanged
=======  ============================  ===========  =====  =========================================

The stage took 881 s (extraction and the three repair sessions), against 60 minutes in signoff_fourth, where three
routes mended 34, 2 and 22 nets. The price is in the hold margin. The tree stage and global route placed 5,414 hold
buffers, against 1,246 in signoff_fourth, most of them in the test-mode stage (shift hold at FF went from -3.2 ps
to +20.0 ps there). The placed logic cells rose from 52,388 to 57,269 and the utilization from 53.6% at floorplan to
57.4% routed. A margin between 10 and 20 ps was not tried.

Longest clock branch
--------------------

``make clock_branch`` on the final database at SS gives the latest ``core_clk`` register, ``reloc_sb[6]`` at
334.1 ps, behind the engine gate: pin and port buffer 27.1 ps, controller mux 31.2 ps, five branch-balance delay
cells ahead of the gate 89.3 ps, the gate 24.0 ps, three tree levels 90.3 ps, two leaf-balance delay cells
38.9 ps, the leaf buffer 27.5 ps and 5.9 ps of wire to the pin. The engine branch is short, so the balancing pads it to the middle of the pipeline branch,
and the latest register is where that padding meets the branch's own spread. The latest insertion is thus set by
the skew target (53.4 ps here) and not by one long wire. A repeater half way along each root trunk longer than
60 um was tried at the tree stage of a trial build: the tracker branch shortened, the pipeline branch became the
latest, and the latest register moved from 340.4 to 342.7 ps (placement estimate), so it was not kept.

From the report
---------------

::

    setup/func/SS: 0.009278 ns, u_reloc.state[14][2]$_SDFFCE_PP0P_/QN to flash_cmd_data[20]$_DFFE_PP_/D
    hold/func/FF: 0.007773 ns, flash_cmd_data[0]$_DFFE_PP_/QN to reloc_old[173]$_DFFE_PP_/SI
    output_hold/shift/FF: 0.031718 ns, reg_rdata[26]$_DFFE_PP_/QN to reg_rdata[26]
    port_skew/func/SS/core_clk: 0.016486 ns (at most 0.0625); 0 of 547 port registers over
    port_skew/shift/FF/scan_clk: 0.025388 ns (at most 0.5); 0 of 791 port registers over
    slew/func/SS: 0 pins over; worst place13061/A 0.2744 ns (at most 0.32)
    drop/VDD: 0.79714 % (at most 2.5), 5.02 mV at clkload421 (46.656, 60.75)
    drop/VSS: 0.90905 % (at most 2.5), 5.73 mV at clkbuf_2_1_0_core_clk_ungated (46.548, 89.64)
    mutants all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    mutants control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

========================================  ==================  ==================
Figure                                    signoff_fourth      signoff_fifth
========================================  ==================  ==================
setup, SS, func                           +19.8 ps            +9.3 ps
hold, FF, func                            +5.1 ps             +7.8 ps
output hold, shift, FF                    +29.5 ps            +31.7 ps
worst signal slew, SS                     254 ps              274 ps
core_clk insertion (routed, SS)           280.6 to 336.5 ps   280.7 to 334.1 ps
core_clk skew                             55.9 ps             53.4 ps
mem_clk insertion (routed, SS)            309.9 to 330.9 ps   182.4 to 203.2 ps
mem_clk skew                              21.1 ps             20.8 ps
worst port register skew, fast domains    16.9 ps             16.5 ps (core_clk, func, SS)
scan_clk port register skew, shift        not given           25.4 ps (FF)
static IR drop, VDD / VSS                 0.76% / 0.95%       0.80% / 0.91%
mutants, all / control                    24 / 18             27 / 18
synthesized cells (sign-off's count)      49,846              49,913
placed logic cells                        52,388              57,269 (528 spare)
hold buffers                              1,246               5,414
routed ECO                                60 min, 58 nets     15 min, no net
========================================  ==================  ==================

The README of release 1.0 gave 16.9 ps, the mem_clk figure in func at SS, as the worst port register skew, which
was not the worst of that run over every mode. The figures above are the worst of this run's report over func and
capture at SS, TT and FF for the fast domains, and over shift for ``scan_clk``.

DRC windows
-----------

The drc check runs the deck on 59 of the die's 294 windows of 10 um. Besides the sign-off's default draw, two more
draws ran on this database (``--only drc --seed 4`` and ``--seed 5``, each in its own folder), and all three passed.
``scripts/drc_windows.py`` places each window by the GDS that the check leaves and merges them: the three draws
covered 12,313 um2 of the 28,188 um2 die (43.7%), 4,289 um2 of it more than once. The draws of ``--seed 2`` and
``--seed 3`` in run signoff_fourth were on the release 1.0 database and are not counted. The windows seldom fall
on the macros, which the check reads as black boxes.

Own checks
----------

In the first ``make signoff`` every own check passed but two, both on the bench side:

* ``capture_sim`` failed in its first pattern with 42 errors such as ``u_read_count.p2_word[54]$_DFFE_PP_ is x, the
  reference holds x``. A trace showed ``rd_out[54]`` of count bank 2 unknown before the first capture: the first
  shift starts from unknown flops, so a macro read in it had taken an unknown address. The bench now fills the
  macros again after the first load (tests/cases/capture_sim_tb.sv). It then passed on this database, and still
  rejected its broken netlists (``chain_link`` 2 errors, ``core_pulses`` 512 errors, ``spare_untied`` a flop that is
  not in the reference).
* ``power_ratio`` could not build: Verilator stopped with an internal error (``V3Localize``) on a delay inside a
  fork of the port retry sweep, under SAIF tracing. The delay moved into a task of its own, and the check passed:
  idle 2.4946 mW over full load 20.2534 mW, 12.32% (limit 15%).

``make signoff SIGNOFF_FLAGS=--record`` then ran again at commit ``a105f7c`` on the same database, with every stage
up to date. It ended in SIGNOFF PASS with the same 29 groups and
figures (runs/signoff.csv unchanged), and every own check passed (``failed: none``), as the table gives.

==================  ============================================================================================
Check               Result
==================  ============================================================================================
scan_shift          12 chains, 8,364 flops
capture_sim         3 patterns, 8,364 chain flops matched after each window, 48 spare flops left out
scan_report         8,364 of 8,459 flops on 12 chains; 95 off (20 clock controller, 10 reset synchronizer,
                    48 spare, 17 synchronizer first stage); longest shift 8.12 us
shift_exceptions    pass
reset_xcheck        pass
occ_sim             347 core and 371 mem edges checked
idle_probe          pass at RTL and on the synthesized netlist
clock_tree          core_clk 280.7 to 334.1 ps (skew 53.4), mem_clk 182.4 to 203.2 ps (skew 20.8) at SS
slvt_share          3.56% of 57,158 logic cells
power_ratio         12.32% idle over full load at SS
floorplan           die and core as planned, 12 chains
==================  ============================================================================================

Release run
-----------

``signoff run signoff/aveiro_tsu.toml --release -j 6`` ran once on this database, in the same checkout as the
first ``make signoff``, with the committed views and the runs/signoff.csv that its record had just written (the
file committed since)::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS aveiro_tsu: 30 passed; not applicable: frozen, antenna, levels, faults

While it ran, the port retry bench file was replaced by its fixed form in that checkout, which changes no
stimulus or check. Not run: a rebuild on another machine, DRC outside the three draws, and the capture simulation
against the RTL.
