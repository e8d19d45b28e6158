Aveiro-TSU release notes
========================

Releases 1.1 and 1.2 are rebuilt and signed off by ``make signoff`` at commit ``9088bb4``, the last commit that
carries the release 1.2 ECO in the build (``eco/``, ``signoff/aveiro_tsu_eco1.toml``, ``views/eco1/``). Commit
``97bc7cc`` folds the ECO's RTL change into ``rtl/tsu_regs.sv`` for the all-layer builds since release 1.3. The
ECO's scripts and patches stay in ``eco/`` as a record, outside the build and CI, and run at ``9088bb4``.

After release 1.5
-----------------

* Testbench: the random runs end with a flash backpressure phase. ``flash_cmd_ready`` is held low in 400 stretches
  of 8 to 70 cycles with one to four transfers between them, while traffic, fills and one relocation's COPYs compete
  for the flash port, so the output queue runs full with the engines waiting for a slot. The RTL and the layout are
  release 1.5's.

Release 1.5
-----------

Release 1.5 repairs the register port's handshake under a core reset and rebuilds the clock tree stage, laid out
as one all-layer build. Ports, outline, macros, clocks and every target stay as they are. Its layout is run
signoff_eleventh (runs/signoff_eleventh.rst), which continued the build folder of run signoff_tenth from threshold
recovery with the repaired flow; commit ``5fde8dc`` carries its views. The sign-off command passes at every mode
and corner (SIGNOFF PASS, 29 groups). It is not signed off and not released: core_clk insertion stays over 350 ps
(signoff/pending).

Changes
~~~~~~~

* Register port: a core reset never lowers ``reg_ack``. The port decides at the third ``reg_clk`` edge after the
  assertion of ``core_rst_n``: an access acknowledged before that edge was performed before the reset and keeps
  ``reg_ack`` high until ``reg_req`` falls, and any other access is performed after the release against the reset
  state (doc/interface.rst, Handshakes, and RF-4 in doc/design_review.rst).
* Testbench: a monitor fails when ``reg_ack`` falls while ``reg_req`` is high outside a register reset, and the
  core_reset run holds an acknowledged SPARE_PUSH through a core reset asserted at six points around the host's
  sample of ``reg_ack``.
* Tree stage: the leaf balance legalizes each round before measuring the next, the late gates move up ahead of the
  branch balance, a branch's delay is capped at the domain's latest register, the ungated branch takes its delay at
  its root, tree buffers and register gates with room take LVT cells, and register gate groups that overlap a macro
  are cut (doc/plan.rst, Clock tree, and runs/clock_balance_trials.rst).
* Clock balance: a new stage after the routed ECO swaps clock tree cells one threshold flavour to even out the
  extracted arrivals, and each mode gives back swaps on its failing paths (``flow/clock_balance.tcl``). No session
  of the stage extracts; every one reads the parasitics of the ECO's extraction session, so the database that it
  writes keeps the router's wires. The clock slew ECO is no longer part of the build.
* Register domain in shift: the routed ECO's shift pass puts delay cells on the scan leg of the register clock mux
  until the domain meets the mean ``scan_clk`` arrival at FF, and a second shift pass repairs hold at SS
  (``make timing_eco_slow``). The routed sessions read the shift constraints with ``scan_en`` free
  (``flow/mode_constraints.tcl``), which gives the port budgets sign-off's reference register.
* Limits: the planned size is the specification's 50,000 cells (``cells`` in the locked limits).
* Interface: a fill entry cancelled before its FILL_READ is issued frees once a directory operation of the entry
  that is under way has passed P3 (doc/interface.rst, Fill).

Release 1.4
-----------

Release 1.4 repairs seven functional faults and two reset crossings that release 1.3 shows at its ports, and is laid
out again as one all-layer build. Ports, outline, macros, clocks and every target stay as they are. Its build, run
signoff_ninth (runs/signoff_ninth.rst), ends in views that commit ``80648e5`` carries. It is not released: the two
own checks that release 1.3 missed, core_clk insertion and the idle ratio, miss by more (signoff/pending).

Changes
~~~~~~~

* Fill indices: a fill entry stays in use until its FILL has been transferred on the DRAM port, so a new fill can no
  longer overwrite the fill buffer entry that a waiting FILL copies (doc/integration.rst, DRAM controller).
* Run bit: completions are dropped into CPL_BEFORE_RUN only until the run bit is first set after a core reset.
  Clearing run later no longer drops completions, so reads release their tracker entries and relocations go on.
* Relocation hits: a request drops the relocation entry that frees while it is in P1 to P3, and never combines the
  fields of two entries. A read that crossed the disturb threshold as its superblock's entry freed sent later writes
  to unrelated superblocks (doc/interface.rst, Where requests meet).
* Outstanding commands: a READ, COPY, ERASE or FILL_READ takes a completion only once it has been transferred on the
  flash port. A completion for a command that still waits in the output register or behind it is dropped into
  UNKNOWN_CPL.
* Spare order: spares go to QUEUED relocation entries in the order they were queued, not by table index.
* RETIRED_POP and RELOC_COMMIT read 0 when empty, also after power-up and after a core reset.
* Register port: the port takes the core reset and the register reset from synchronized copies, so no decision
  rests on a reset assertion that reaches several flops at once. ``reg_ack`` is low from a core reset's assertion
  until the port has seen its release (doc/interface.rst, Handshakes, and RF-3 in doc/design_review.rst).
* Sign-off configuration: the reset crossing waivers name exactly the flops that their reasons describe.
* Testbench: one test for each functional fault, each seen failing on release 1.3 (tb/, listed in
  runs/signoff_eighth.rst), and a second blackout case in the completions run that catches mutant 5.
* Routed ECO: setup misses are mended by threshold swaps ahead of the resizer, whose own moves stopped the capture
  pass on RSZ-0074, and a swap no longer routes its nets again (``flow/eco.tcl``).
* Clock slew ECO: a new stage after the routed ECO gives the far cluster of a gate group that spans a macro a clock
  buffer of its own (``flow/clock_eco.tcl``), for 13 registers whose clock slew read 89.6 ps at TT.
* Sign-off configuration: ``u_fill.fill_end`` is listed as retimed, since synthesis names its flops by memory row.

Release 1.3 (not released)
--------------------------

Release 1.3 is a new all-layer build of ``aveiro_tsu`` with the function of release 1.2, which gives back the power
and area that release 1.1 spent on its hold margin and on ungated registers. The outline, pins, macros, clocks and
every target of the specification stay as they are. It is not released, because two own checks miss their targets:
core_clk insertion (402.5 ps against 350) and the idle ratio (15.66% against 15%), both in signoff/pending. The
second build from a clean clone, of commit ``682e515`` (runs/signoff_seventh.rst), passes every sign-off check that
its views allowed, with setup +6.5 ps and hold +6.0 ps, 50.22 mW, 6,839.4 um2 of cells and 773 hold buffers.
Commit ``7984a5a`` carries its hand-off views. The first build, of commit ``d0b5a39`` (runs/signoff_sixth.rst),
missed the clock slew limit and a reset crossing, and its capture simulation failed on a fault of the check.

Changes
~~~~~~~

* RTL: STATUS.cpl_dropped of release 1.2 is part of ``rtl/tsu_regs.sv`` (RF-2, doc/design_review.rst). Nothing
  else in the RTL changed, and the mutants reach 27 of 30 and 18 of 20 as before.
* Register clock gates in synthesis: 178 gates in front of 6,110 flops take the place of their hold muxes, so the
  synthesis has 36,149 cells against 49,913 (doc/plan.rst, Register gates). The DRAM FIFO's read-side words keep
  their muxes, since the raw mem reset takes part in their load condition. The clock tree is built over the
  registers alone and each gate stands where a leaf buffer would (runs/gates_first.rst).
* Clock slew: gate groups are cut by span as well as count, spread leaf and gate nets are cut into halves on
  buffers where an M4 wire estimate reads over 40 ps at SS, and the gates above the latest 3% of leaves move one
  level up. Delay cells and gate buffers are LVT (runs/clock_slew_trials.rst).
* Hold: clock wires are estimated with the M6 values, which track extraction, the hold margin before routing is
  8 ps where it was 10 and 20, scan chains run from their latest clock group to their earliest, and hold repair may
  use the kit's hold cells. 773 hold buffers are placed through routing, against 5,414.
* Threshold recovery after routing (``flow/recover.tcl``): LVT and SLVT cells swap to the next slower flavour where
  setup keeps 10 ps and hold 5 ps. Sizes are not recovered.
* Router faults: the clock roots' double-spacing rule covers the clock layers only, and the detailed router's gcell
  grid sits on M3 tracks and row edges, so that no wire end is left beside a pin's last access point.
* Capture simulation: flops and clock gates are paired by register name, then by their connections and function,
  so the mapping no longer depends on synthesis numbering. A gate's latch is copied into the reference only while
  the gate's clock is high, and each gate's pulses are compared.
* ``scripts/power_ratio`` weighs state-dependent leakage with outputs that follow their inputs, and
  ``scripts/hold_buffers.py`` counts hold buffers against the limit of 1,500.
* The floorplan check accepts a netlist that fills the frozen outline less than the 54% it was sized at.

Release 1.2
-----------

Release 1.2 is release 1.1 with one functional change made as a metal-only ECO: STATUS bit 4, cpl_dropped, is set
by every completion that UNKNOWN_CPL counts, so firmware sees a dropped completion without polling the counter
(doc/interface.rst, Registers). The change is built from nine spare cells of the 1.1 routed database, so the cells,
their places, the fill, the ports, the pin shapes and the outline are those of release 1.1, and only metal and vias
changed. Its sign-off configuration is signoff/aveiro_tsu_eco1.toml, with the same locked limits, a frozen table
that starts from the 1.1 routed database and goals of no cell added, removed or moved. The run record is
runs/eco1_first.rst.

``make eco`` at commit ``3aa29ca`` built the ECO on the 1.1 database, which ``make`` had rebuilt from the frozen
sources (every base stage up to date by its content stamp against run signoff_fifth), and ``signoff run
signoff/aveiro_tsu_eco1.toml --record`` gave SIGNOFF PASS with 30 groups passing. ``make signoff
SIGNOFF_FLAGS=--record`` at commit ``9b0faec`` built the ECO again from the committed tables (the same spare cells,
nets, views and recorded figures) and gave SIGNOFF PASS on both ``aveiro_tsu`` and ``aveiro_tsu_eco1``, with every
own check of both passing. ``signoff run signoff/aveiro_tsu_eco1.toml --release`` ran once on that ECO database::

    SIGNOFF PASS aveiro_tsu_eco1: 31 passed; not applicable: antenna, levels, faults

Changes
~~~~~~~

* STATUS bit 4, cpl_dropped: sticky, cleared by writing 1, 0 after a core reset and left alone by a register reset,
  as flash_error is. A set and a W1C at the same edge leave it set. Release 1.1 reads 0 in the bit.
* The RTL change is eco/cpl_dropped_rtl.patch, applied by ``make eco_sources`` to a copy. The frozen RTL, flow
  scripts and constraints of 1.1 are unchanged and checked against eco/frozen.sha256, so ``make`` still rebuilds
  the 1.1 database.
* ``make eco`` runs eco/metal_eco.tcl on that database: nine spare cells in groups ``spare_cell_9_7``,
  ``spare_cell_9_6`` and ``spare_cell_10_7``, 21 nets reconnected, incremental global route, detailed route of the
  changed nets (18.4 minutes at 8 threads), fill, then the base flow's final, GDS and view scripts. The new flop
  joins scan chain 9, which grows from 811 to 812 flops, the length of the longest chain, so test patterns must be
  generated again from the 1.2 netlist and chain list.
* Bench: eco/cpl_dropped_tb.patch adds the bit's checks to the completions run (a set by each kind of drop, no set
  on good or error completions, W1C, the set-and-clear sweep, core and register resets) and a model of the bit to
  every run's end check. The bench still has twelve runs.
* ``make signoff`` builds and signs off both release 1.1 and release 1.2. The base flow's routed timing repair is
  now the target ``timing_eco``, and ``make eco`` is the metal-only ECO.

Known limits
~~~~~~~~~~~~

* Those of release 1.1, below.
* The capture simulation does not run on release 1.2, since it maps flops to the synthesized netlist by name, and
  the patched copy's synthesis numbers the 15 flops without a register name differently from the 1.1 synthesis.
  Scan shift through all twelve chains, the new flop included, passes.
* The router reports 123 spacing items between clock root nets with the tree's double-spacing rule and the supply
  on M1 and M2, away from the change. Sign-off's routing check (LEF spacing) and the DRC deck find no violation.
* DRC ran on the default draw and on ``--seed 4`` and ``--seed 5`` of the ECO database, all passing: 43.7% of the
  die and 72.3% of the changed wiring (``scripts/drc_windows.py --wires``). The rest was not checked.

Views
~~~~~

``views/eco1/`` holds the LEF abstract, the Liberty models at SS, TT and FF and the SDC of each mode, which pass
``rebuilt``. The LEF and the SDC files equal those of release 1.1. The release database gave:

==============================  ================================================================
File                            SHA-256
==============================  ================================================================
final.gds                       c6874ac297047f698b32336becd2801e98ff5be889485f23c5f6bbfeca205848
final.v                         40d98d41e73f79b9097fd6a3c08d5f6782960d7bb1ba1e71723b9c4b5fcbd1b0
final.spef                      996b7eae4e34e023507bbd22da6411d2011d009cca45b1fbd4eef370fa82777a
views/eco1/aveiro_tsu.lef       40a310a1792ff5d1503cb31363161b64b939e4361d71d0790ad2ab49280ce4ec
views/eco1/aveiro_tsu_SS.lib    7d8088b00a41a616ee675b101285632f1c2ce0f04e73b8c659a22910fb2210db
views/eco1/aveiro_tsu_TT.lib    8458f5dad3db06bf93cbfbae1a8a63b6e3fb964324bd153c252e778c05403019
views/eco1/aveiro_tsu_FF.lib    bb564231cfb5a21914b20428898357a041c05cc3b3e9244248652533377fa0f2
==============================  ================================================================

Release 1.1
-----------

Release 1.1 is the routed ``aveiro_tsu`` block built from an empty build folder at commit ``81dda35``, with the
routed ECO stage of commit ``b8f0af3``, and judged in run ``signoff_fifth`` (runs/signoff_fifth.rst). The ECO stage
stopped in the first build on a router error and was rerun in the same folder after its fix; every earlier stage
was up to date by its content stamp. ``make signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS, with two own checks
failing on bench faults that commit ``a105f7c`` fixed, and its second run on the same database passed every own
check. ``signoff run signoff/aveiro_tsu.toml --release`` ran once on the same database, between the two::

    SIGNOFF PASS aveiro_tsu: 30 passed; not applicable: frozen, antenna, levels, faults

signoff/pending is empty.

Changes
~~~~~~~

* RTL: the register port takes a new request only once the core release has reached it, so a write raised just
  before a core reset of minimum length is performed once (RF-1, doc/design_review.rst). Found by the new register
  port sweep, which failed on the frozen RTL with a SPARE_PUSH write performed twice.
* Specification: the count buffer's size and rates, data outputs while valid is low and in resets, the root gates'
  closing conditions with the cycle in which their enables fall, and the FIFO's write rule. The mutants reach 27 of
  30 and 18 of 20.
* Bench: the register port retry sweep (core_reset run), the mem blackout release sweep (mem_reset run), the count
  buffer rates (hazard run) and port monitors for data outputs. ``make idle_probe`` checks the FIFO writes and the
  root gates inside the design at RTL and gate level.
* Outline fixed at 203.904 x 138.240 um. 480 spare cells in 48 groups, each with a tie cell, for metal-only changes
  (doc/integration.rst, Spare cells).
* Mem tree: the shift delay moved onto the ``scan_clk`` leg of the mem clock controller. Mem insertion at SS is now
  182.4 to 203.2 ps, where release 1.0 had 309.9 to 330.9 ps.
* Flow: larger hold and slew margins before routing, and a routed ECO that reroutes neighbours of moved cells and
  retries a route that stops on a pin without access. The ECO stage mended nothing in this build and took 15 minutes.
* Correction: the README of release 1.0 gave 16.9 ps, the mem_clk figure in func at SS, as the worst port register
  skew, which was not the worst of that run over every mode. This release gives the worst in a fast domain over func
  and capture, 16.5 ps (core_clk, func, SS), and on ``scan_clk`` in shift, 25.4 ps (FF).

Known limits
~~~~~~~~~~~~

* 5,414 hold buffers (1,246 in release 1.0) from the 20 ps hold margin, so 57,269 logic cells are placed.
* DRC ran on three draws on this database, 43.7% of the die; the rest was not checked.
* Mutants 20 and 30 survive at the ports; ``make idle_probe`` checks their rules inside the design, and for the
  gates only through the idle window.
* The capture simulation compares against the synthesized netlist and not the RTL.

Views
~~~~~

``views/`` holds the LEF abstract, the Liberty models at SS, TT and FF and the SDC of each mode, which pass
``rebuilt``. The release database gave:

==============================  ================================================================
File                            SHA-256
==============================  ================================================================
final.gds                       07bf9dbbfade2f084127af58077d2bcbf28776b872ff9f2de3b24f4586b28c0c
final.v                         7580712886d6943bfcc2e615ae3d446de831a515ce6cbfeae2886b350c1d0850
final.spef                      3e7dd30e6c45422deead49120dfdf7b36da65ca218d00afb07762497abbb1460
views/aveiro_tsu.lef            40a310a1792ff5d1503cb31363161b64b939e4361d71d0790ad2ab49280ce4ec
views/aveiro_tsu_SS.lib         80cb45d6aac6cf7ad66d4c042994bcee61d11630bc809dbddcf5dc4088d1d36c
views/aveiro_tsu_TT.lib         cbddfa823eaa4d4974fac9997b9a39785052b899c765303fb09808cf7e9a0d13
views/aveiro_tsu_FF.lib         b64f5e81af9f952486630f06b39afaf8ff1c29df8333ad9326a9d48b754d5651
views/aveiro_tsu_func.sdc       ba84dcc0c2411686a29fc458c694c0cfe17eaaa00ffbfecfb0989e685481100e
views/aveiro_tsu_shift.sdc      3adcd985a2339a5ecc0aeca029b539c8b9f292398e2ede1a46ad7f6645be944a
views/aveiro_tsu_capture.sdc    74e20fb7b04cd7df4b855e72835fa1bf4c4fa24536cab70d2d0d6115edb6ef04
==============================  ================================================================

Whether a rebuild on another machine gives the same GDS, netlist and SPEF byte for byte was not tried.

Release 1.0
-----------

Release 1.0 is the routed ``aveiro_tsu`` block of commit ``6eded8d``, built to GDS with the routed ECO stage and
judged in run ``signoff_fourth`` (runs/signoff_fourth.rst). The release commit adds to it only records,
documents, the committed hand-off views and the sign-off configuration that checks them.

The block is not signed off. ``make signoff SIGNOFF_FLAGS=--record`` passed every check of the sign-off command
except the mutants and three pending rows that no longer applied, and every own check. After the rows were
removed, ``signoff run signoff/aveiro_tsu.toml --release`` ran once on the same database, with this verdict::

    SIGNOFF FAIL aveiro_tsu (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

Under the release bars an open item fails, so the mutants row, which is pending, fails the release run. Every
other check passed, the hand-off views (``rebuilt``) and the comparison with runs/signoff.csv (``record``)
included.

The build reused the build folder of run ``signoff_third`` for the stages up to scan stitching, whose inputs are
the same in both commits, as their content stamps show. It was not built from an empty folder.

Closed in this release
~~~~~~~~~~~~~~~~~~~~~~

* Setup in every mode at SS (+19.8 ps), hold in every mode at SS and FF (+5.1 ps), output hold in shift
  (+29.5 ps), slew (worst 254 ps at SS) and clock slew (40.4 ps at TT).
* Clock insertion 280.6 to 336.5 ps in core_clk and 309.9 to 330.9 ps in mem_clk at SS, with 55.9 and 21.1 ps of
  skew; static IR drop 0.76% on VDD and 0.95% on VSS.
* DRC on three draws of 59 of the die's 294 windows (default, ``--seed 2``, ``--seed 3``), LVS, routing,
  equivalence, crossings and constraints.
* Scan shift through all twelve chains, at-speed capture, scan accounting, the four-state reset and clock
  controller simulations, SLVT share (3.9%) and idle power (11.07% of full load).

Open
~~~~

* Mutants: 24 of 30 caught over all modules (26 needed), 18 of 20 in control logic. The row in signoff/pending
  gives the argument for each survivor, and runs/mutants_second.rst the three rounds of tests.
* The DRC check saw 177 window runs in all; the remaining windows and the overlap between draws were not checked.
* Weaknesses listed in the README: reads over more than six count words of one bank, the register port's
  PORT_RETRY waiting branch, the capture simulation's reference netlist, and an unconfirmed race at the end
  of the mem blackout.

Views
~~~~~

The LEF abstract, the Liberty models at SS, TT and FF and the SDC of each mode are committed in ``views/`` and
pass sign-off's ``rebuilt`` check. The larger views are rebuilt by ``make views``; the release database gave:

==============================  ================================================================
File                            SHA-256
==============================  ================================================================
final.gds                       72896be02749d912967377fae3ba575ecb91cc2235fe93269fbe4037b89600f9
final.v                         b24406ea69bf75979653e6fb1377ccbc57ecedd485d755d5183275126fd02a73
final.spef                      d3c62507c585ec6fffbabdfca503a0b0605e56f4f801a0443c95f5b88aa843eb
views/aveiro_tsu.lef            40a310a1792ff5d1503cb31363161b64b939e4361d71d0790ad2ab49280ce4ec
views/aveiro_tsu_SS.lib         225396fb63c8f7698607d421707a159265c78863a3c1dd5a8476975a85144447
views/aveiro_tsu_TT.lib         c38dc8c79acc020342e9c1b2f9dcddc031f418e442e75440bcbd5d6ae9fe9a5d
views/aveiro_tsu_FF.lib         daa385ca828337dd95f8df85f254040568da2a1d8bf49e54143402e8eef66697
views/aveiro_tsu_func.sdc       23ba7fec5e4efda24e4d17437d8c0bd1f352873195acf35a13ee9d458c78ed29
views/aveiro_tsu_shift.sdc      772405577ccbf2bcbd57ee464efaa1c04524b3a4b894dcecb5730ca4824059d1
views/aveiro_tsu_capture.sdc    a9f6bd294606cce47ce9de68b538917cc56d089cd4eaeb897a16465e3bfe4a58
==============================  ================================================================

Whether a rebuild on another machine gives the same GDS, netlist and SPEF byte for byte was not tried.
doc/integration.rst gives the pin map, clock insertion, resets, test mode, power and what the
views leave out.
