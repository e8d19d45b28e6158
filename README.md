# Aveiro-TSU

Aveiro-TSU is the read-disturb-aware tier steering unit of a CXL memory-expansion controller. One slice steers half of
the host address space onto 128 GB of flash, with a DRAM tier for hot pages. Each host request becomes one or two
commands on the flash command port or through the DRAM command FIFO. The block counts reads per 32 MB superblock,
relocates disturbed superblocks, and fills hot 16 KB pages into DRAM. It is one flat ASAP7 block, `aveiro_tsu`, with
`core_clk` at 800 MHz, `mem_clk` at 1 GHz, a 50 MHz register clock and a 100 MHz scan clock, nine SRAM macros, and the
modes `func`, `shift` and `capture`.

![Routed layout](runs/signoff_eleventh.png)

The routed layout of run `signoff_eleventh`, the layout of release 1.5, drawn from the final database by `make
layout_image`. Standard cells are coloured by the unit whose registers they feed, the nine macros carry their names,
and the signal wiring (M2 to M7) is dimmed under them. Top-level registers are grouped by the first word of their
names.

## Status

Main carries release 1.5: release 1.4 with the register port's handshake under a core reset repaired and the clock
tree stage rebuilt (doc/release_notes.rst), laid out in run `signoff_eleventh` (runs/signoff_eleventh.rst). That run
continued the build folder of run `signoff_tenth` (an all-layer build from an empty folder) with `make views
FLOW_THREADS=8` at the flow inputs of `40d3659`: every stage through detailed routing was up to date by its content
stamp, and threshold recovery, the routed ECO, the new SS shift pass, the clock balance, final, GDS and views ran
again. Commit `5fde8dc` carries its views. Commit `f16dad1` changes only a comment in `flow/eco.tcl`, so by its
content stamp that build folder would run the routed ECO and the stages after it again. `signoff run signoff/aveiro_tsu.toml -j 8 --record` at `3b857ce`
(`5fde8dc` with the plan and integration text of this layout) gave
**SIGNOFF PASS** with 29 groups passing (frozen, antenna, levels, faults and record not applicable), at every
mode and corner; runs/signoff.csv holds its figures. The own checks pass except `clock_tree` (core_clk insertion,
signoff/pending), so release 1.5 is not signed off and not released, and `signoff run --release` was not run. `.ci/run` on a fresh clone of `07b7115` (the testbench change below) with an empty HOME: 7 steps passed, 0 failed,
in 15.8 minutes.

Commit `82cd7b4` changes the testbench only: the two random runs end with a flash backpressure phase
(`flash_backpressure` in tb/aveiro_tsu_tests.svh), which holds `flash_cmd_ready` low in 400 stretches of 8 to 70
cycles while traffic, fills and a relocation's COPYs compete for the port, so the flash output queue runs full with
the engines waiting for a slot. It is a phase of existing runs because sign-off allows at most 12 bench runs. On a
copy of the RTL whose engine slot space test subtracts the request entering P0 instead of adding it
(`rtl/tsu_host_if.sv`, `engine_space`), which passed every run before, `signoff run --only lock,design,bench`
fails both random runs (an ID reused while outstanding at seed 10, a second fill of one page at seed 11).
`signoff run --only lock,design,bench,coverage,mutants,gatesim -j 8` at `82cd7b4`: bench 18 of 18 items (12 runs),
coverage 100% lines and 99.39% branches, mutants 28 of 30 and 18 of 20 (the same survivors), gate level on the
synthesized netlist 12 of 12 runs; the gate-level repeats on the final netlist did not run, since that build folder
held no layout (error `final/build`). The layout and its sign-off figures below are release 1.5's, at `3b857ce`.

| target | specification | release 1.5, run signoff_eleventh (`3b857ce`) | release 1.4, run signoff_ninth (`80648e5`) |
|---|---|---|---|
| sign-off groups | all pass | **SIGNOFF PASS**, 29 groups | SIGNOFF PASS, 28 groups |
| bench, 12 runs, and the register port test under a core reset | all pass | 18 of 18 items; gate level 24 of 24; the new test fails on release 1.4 | 18 of 18; gate level 24 of 24 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 3 of 3 (100% lines, 99.4% branches); 28 of 30 and 18 of 20 (survivors 11, 20; 95, 105) | 3 of 3; 28 of 30 and 18 of 20 |
| setup and hold, every mode, SS, TT, FF | not negative | pass: setup +11.5 ps SS (func, capture); hold +6.9 ps FF (func, capture); shift hold +7.5 ps SS, +15.8 ps TT, +6.4 ps FF; output hold in shift +46.8 ps FF | pass (+11.5 ps, +4.8 ps) |
| core_clk insertion and skew, SS | at most 350 ps, 80 ps | **330.4 to 389.7 ps**, 59.3 ps | 312.9 to 520.6 ps, 207.7 ps |
| mem_clk insertion and skew, SS | at most 350 ps, 80 ps | 171.7 to 199.3 ps, 27.6 ps | 167.9 to 197.2 ps, 29.3 ps |
| idle over full-load cell power, SS | at most 15% | 13.26% (1.677 mW over 12.651 mW) | 16.26% |
| hold buffers (`scripts/hold_buffers.py`) | at most 1,500 | 827 | 843 |
| SLVT share | at most 35% | 0.89% of 41,259 logic cells | 2.89% |
| cells | about 50,000 | 37,152 synthesized (sign-off's count, against 50,000 planned), 41,259 placed logic cells | 37,085 synthesized, 42,466 placed |
| scan shift, capture simulation, scan report, shift exceptions, idle probe, reset and clock-controller simulations, floorplan | pass | pass (8,576 flops on 12 chains, longest 833) | pass |
| router, sign-off `routing` | no violation | 0 violations in every pass; `routing` passes | 0 violations, pass |
| DRC | no violation beyond a stock block's | 0 on the default draw of 59 windows; seeds 1 and 2 also 0 (3 draws, 43.2% of the die) | 0 on 3 draws (43.6% of the die) |
| static IR drop, LVS, equivalence, RTL comparison, crossings | pass | pass (0.76% VDD, 0.71% VSS) | pass (0.97%) |
| sign-off `power_mw`, `cell_area_um2` | at most 52.0, 7,800 (goals) | 49.13, 7,022.7 | 51.71, 7,066.6 |

Release 1.5 open items and weaknesses:

* core_clk insertion is 389.7 ps against 350 ps (402.5 ps in release 1.3); the skew, 59.3 ps, meets its limit.
  About 94 ps pass before the tree, and the tree is balanced to the gated leaves (signoff/pending, the only row
  there).
* The register domain is aligned with the mean `scan_clk` arrival in shift at FF, where the register port's output
  budgets bind. Its delay cells on the scan leg slow down more toward SS than the core registers' path, so at SS
  the domain comes 84 ps after the mean, and a second shift pass at SS places 20 hold buffers on the paths into it.
  A delay cell that scales like the core path was not tried.
* The flow's shift sessions on the routed database read the SDC with `scan_en` free, so that the clock gates pass
  their edges in OpenSTA. The pre-route hold stage (`flow/hold_modes.tcl`) still reads shift with `scan_en` held,
  where the gated registers go untimed; the routed ECO repairs what that leaves.
* The clock balance stage evens out the routed tree by threshold swaps alone, inside a window fixed from a trial
  on release 1.5's recovered database (330 to 390 ps); it has run only on that tree (41 swaps, in runs signoff_tenth
  and signoff_eleventh).
* The routed ECO's own setup repair (the resizer's moves) stopped on RSZ-0074 in the capture pass of run
  signoff_eighth; the threshold swaps that now come first left it nothing to do, so that error is avoided, not
  explained.
* The rtl check passes with `u_fill.fill_end` listed as retimed: synthesis names that array's flops by memory row,
  and the check then paired the wrong flops. What the array feeds rests on random cycles. Keeping the array out of
  memory inference in synthesis would let the check prove it.
* The register port's reset race of release 1.3 (an asynchronous reset assertion taken as data by several flops)
  has no check that fails on release 1.3. A zero-delay simulation cannot show it, and sign-off's crossing check does
  not judge reset-domain crossings. The port now decides every case on synchronized copies at one edge, which the
  core_reset run's sweeps hold at the ports.
* The new bench cases keep every core reset assertion 0.19 ns or more from a `reg_clk` edge, so the case in which
  the assertion falls within a flop's setup time of an edge, where the interface allows either outcome, is not
  simulated.
* The testbench model fails any FILL_READ that leaves more than five cycles into a mem blackout, which is stricter
  than the interface (an issued FILL_READ still leaves). No run has met it.
* The test of the relocation entry freed under a read fails on release 1.3 only when the read is accepted at the
  edge of the ERASE completion; the other offsets of its sweep pass on both. The RETIRED_POP read after the FIFO has
  been emptied by pops is checked only by the firmware helpers, and was not seen failing on its own.
* The testbench model trusts that a DRAM WRITE whose PROGRAM left more than 64 cycles before a core reset has left
  the FIFO, and the run-bit test of a relocation ends at a core reset before the commit.
* The bench runs take about 64 s together, over the 40 s that sign-off advises for its gate-level and mutant
  repeats.
* The SPARE_PUSH check of the bench's firmware (`push_spares`) compares the count read from the block with the
  bench's count at the end of the read, and the bench takes a spare off its list only when the relocation's first
  COPY leaves on the flash port. A relocation that takes its spare while the read is under way fails the check
  without a fault: a probe of the backpressure phase with the disturb threshold at 30, which starts five relocations
  under the stalls, fails so at random seed 21 (the read spanned core cycles 56,819 to 56,979, the block returned 1, the bench's count fell from 1
  to 0 at the COPY of cycle 56,942). The committed phase starts its one relocation before the stalls, and seeds 10,
  11 and 21 to 26 pass; the check itself is unchanged.
* The engine slot fault that the backpressure phase catches was applied and run by hand on a copy of the RTL; no
  committed script repeats that run.
* The random runs now simulate 136 us each (67 us before the backpressure phase), 3.3 s of wall time each.
* The idle probe counts a FIFO write that takes the pointer from 63 to 0 as an advance even within 32 cycles of a
  reset, so a stray write at the very edge of a reset's pointer clear would not be seen.
* The clock slew ECO (`flow/clock_eco.tcl`, `make clock_eco`) is no longer part of the build: on this tree it
  found no net over 55 ps. It was part of the build up to commit `5f40a09`.

### Release 1.4

Release 1.4 is not released: its core_clk tree missed insertion and skew (520.6 ps, 207.7 ps) and its idle ratio
(16.26%), and its register port dropped `reg_ack` at a core reset, which release 1.5 repairs. Its views are in the
history at commit `d18e992`, and run signoff_ninth (runs/signoff_ninth.rst) gave **SIGNOFF PASS** with 28 groups at
`80648e5`.

### Release 1.3

Release 1.3 is not released: besides its two own-check misses it has the faults that release 1.4 repairs. Its
views are in the history at commit `bdce14e`.

Release 1.3 is an all-layer build with the function of release 1.2 that gives back power and area. Two own checks
miss their targets (core_clk insertion 402.5 ps and the idle ratio 15.66%). Its second build, run `signoff_seventh`
(runs/signoff_seventh.rst), is one uninterrupted `make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit
`682e515` in an empty build folder. Every sign-off check passed there except `rebuilt`, whose committed views were
still release 1.1's, and two pending rows that the run no longer needed. Commit `7984a5a` carries that build's views
and the cleared pending list. `make signoff` at that commit, in a clone whose build folder was a copy of run
signoff_seventh's (every flow stage up to date by its content stamp), gave **SIGNOFF PASS** with 29 groups passing
(`rebuilt` 7 of 7). Its own checks pass except the two misses above, so `signoff run --release` was not run.

Releases 1.1 and 1.2 are rebuilt and signed off by `make signoff` at commit `9088bb4`, the last commit that builds
the release 1.2 ECO. The ECO's scripts and patches stay in eco/ as a record, outside the build and CI.

| target | specification | release 1.1 | release 1.3, run signoff_sixth (`d0b5a39`) | release 1.3, run signoff_seventh (`682e515`) |
|---|---|---|---|---|
| sign-off `power_mw` (19 mW of it macro estimates) | at most 52.0 (goal) | 55.67 | 50.46 | 50.22 (standard cells 17.31 to 11.86 mW) |
| sign-off `cell_area_um2` | at most 7,800 (goal) | 8,106.8 | 6,644.0 | 6,839.4 |
| hold buffers (`scripts/hold_buffers.py`) | at most 1,500 | 5,414 | 876 | 773 |
| idle over full-load cell power, SS | at most 15% | 12.29% (12.32% before the leakage fix) | 16.11% | **15.66%** (2.18 mW over 13.95 mW) |
| setup and hold, every mode, SS, TT, FF | not negative | pass (+9.3 ps, +7.8 ps) | pass (+9.9 ps, +6.0 ps) | pass (+6.5 ps, +6.0 ps; `slack` 63 of 63) |
| core_clk insertion and skew, SS | at most 350 ps, 80 ps | 334.1 ps, 53.4 ps | 394.1 ps, 85.0 ps | **402.5 ps**, 69.4 ps |
| mem_clk insertion and skew, SS | at most 350 ps, 80 ps | 203.2 ps, 20.8 ps | 210.0 ps, 28.0 ps | 200.2 ps, 29.1 ps |
| clock slew at the registers, TT | at most 60 ps | 44.3 ps | 136.1 ps (951 pins over) | 55.7 ps (none over) |
| reset crossings | pass | pass | fail (raw mem reset into three gate enables) | pass |
| SLVT share | at most 35% | 3.6% | 5.98% | 2.18% |
| cells | about 50,000 | 49,913 synthesized, 57,269 placed | 36,075 synthesized, 40,182 placed | 36,149 synthesized, 40,554 placed |
| mutants | 26 of 30 and 14 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 |
| scan shift, scan report, idle probe, reset and clock-controller simulations | pass | pass | pass | pass |
| at-speed capture simulation | pass | pass | fail (a fault of the check, since fixed) | pass, 3 patterns, 185 gates |
| router | no violation, no retry | 123 clock-rule items, DRT-1231 retry | 0 violations, no retry | 0 violations, no retry |
| DRC | no violation beyond a stock block's | 0 on 3 draws (43.7% of the die) | 0 on the default draw | 0 on 30 draws (default, seeds 1 to 29): **65.7% of the die**, 82.9% outside the macros |

Release 1.3 misses and weaknesses, besides the two own checks in signoff/pending:

* DRC ran on 30 draws of 59 windows on the database of run signoff_seventh, all passing. Together they cover 65.7%
  of the die by `scripts/drc_windows.py`, short of the 90% aimed at: 82.9% of the area outside the nine macros and
  1,072 of the macros' 7,125 um2, whose black boxes hold nothing for the deck. The last twelve draws added 4.5
  points, so further seeds gain little. 3,603 um2 outside the macros were not checked.
* With the capture simulation's default seed no register gate of the register domain opens, so their enabled path
  is exercised only by seeds 2 and 3.
* Upper clock tree nets that carry gates are cut only from 80 ps at SS by the M4 estimate; sign-off's slew check
  covers the register pins that they feed (55.7 ps worst).
* Recovery after routing swaps threshold voltage only; sizes are not recovered.

The cell count falls far below the specification's about 50,000 because each register gate takes the place of the
hold muxes of its group. The outline stays at 203.904 x 138.240 um, so the synthesized cells fill the core to 49.0%
where the outline was sized at 54%. The clock tree reaches its slew limit by cutting spread nets and pays for it in
insertion (runs/clock_slew_trials.rst).

### Releases 1.1 and 1.2

STATUS bit 4, cpl_dropped, which release 1.2 added as a metal-only ECO, is now part of `rtl/tsu_regs.sv`, and the
ECO's scripts and configuration are kept in eco/ (eco/README.md), where they run at commit `9088bb4`. The figures below are those of releases 1.1 and 1.2, from the runs
named in each row.

| design | release | configuration | verdict | run and commit |
|---|---|---|---|---|
| `aveiro_tsu` | 1.1 | signoff/aveiro_tsu.toml | **SIGNOFF PASS**, every own check passing | signoff_fifth (`81dda35`, ECO stage `b8f0af3`); again by `make signoff` at `9b0faec` |
| `aveiro_tsu_eco1` | 1.2 | signoff/aveiro_tsu_eco1.toml | **SIGNOFF PASS**, 30 groups; own checks on the ECO passing | eco1_first (`3aa29ca`); again by `make signoff` at `9b0faec`; `signoff run --release`: SIGNOFF PASS, 31 groups |

The ECO starts from the routed database of release 1.1, which `make` rebuilds from the frozen sources, and keeps its
cells, places, fill, ports, pins and outline: sign-off's frozen check counts no cell added, removed or moved and 83
nets rerouted. Slack moved by at most 2.4 ps in any mode and corner (setup +9.4 ps at SS, hold +7.8 ps at FF). The
release 1.2 figures that differ from those below:

| target | specification | release 1.2 | run |
|---|---|---|---|
| cells added, removed, moved | 0 (the ECO's goals) | 0, 0, 0 | eco1_first |
| bench runs, RTL and gate level, patched copy | all pass | 12 runs (18 of 18), 24 of 24 gate-level items on the patched synthesis and the ECO netlist | eco1_first |
| mutants on the patched copy | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | eco1_first |
| setup and hold slack | not negative | +9.4 ps SS (func), +7.8 ps FF | eco1_first |
| scan shift through every chain | all twelve | pass, 8,365 flops (the new flop in chain 9) | `scripts/scan_shift`, eco1_first |
| spare cells | free for later changes | 9 used in 3 groups, 471 free | eco1_first |
| hand-off views | equal to the rebuilt ones | 7 of 7 in views/eco1 (LEF unchanged) | eco1_first, rebuilt |

![ECO nets](runs/eco1_first.png)

The changed nets of release 1.2 over the die (`make eco_image`), each in its own colour, with the used spare cells
in white and the nets routed again only for pin access in grey.

The rest of this section is release 1.1 (doc/release_notes.rst). **SIGNOFF PASS** on `aveiro_tsu`, and every own check passes. A clean clone of
commit `81dda35` was built in an empty build folder at 8 threads through detailed routing. The routed ECO stage
stopped there on a router error (DRT-1231), and after the fix in commit `b8f0af3` the build went on in the same
folder from that stage, with every earlier stage up to date by its content stamp. `make signoff
SIGNOFF_FLAGS=--record` at commit `2acda15` ran `signoff run signoff/aveiro_tsu.toml` in all three modes at SS, TT
and FF with extracted parasitics, and the own checks (run `signoff_fifth`, runs/signoff_fifth.rst, which wrote
runs/signoff.csv). Two own checks failed in that run on bench faults (an unknown macro output after the capture
simulation's first load, and a Verilator internal error in the power build), fixed in commit `a105f7c`. `signoff run
--release` ran once on the same database after the first `make signoff`: SIGNOFF PASS with 30 groups passing. `make
signoff` then ran again at `a105f7c` on the same database: SIGNOFF PASS and every own check passing. The figures below
come from these runs.

signoff/pending is empty. The mutants reach 27 of 30 and 18 of 20 (runs/mutants_fourth.rst). The RTL changed
once after the freeze at `8b47c25`, for a failing test: the register port performed a write twice when a core
reset of minimum length came just after the request (RF-1, doc/design_review.rst).

Known weaknesses:

* Release 1.2: the capture simulation does not run on the ECO, because it maps flops by name and the patched
  copy's synthesis numbers the 15 flops without a register name differently from the 1.1 synthesis; DRC ran on three draws of 59 windows (default, seeds 4 and 5, all passing), which cover 43.7% of
  the die and 72.3% of the changed wiring; the router leaves 123 spacing items of the clock roots' double-spacing rule against the supply away from
  the change, which sign-off's LEF rules and the DRC deck pass.
* Mutant 11 (register fields taken again in PORT_RETRY) shows only if the fields change while `reg_req` is high,
  which the register port protocol forbids.
* The capture simulation compares against the synthesized netlist and not the RTL (doc/integration.rst, Capture
  simulation).
* Mutants 20 and 30 survive because only internal pins show them. `make idle_probe` checks their rules at RTL and
  on the synthesized netlist, but only that the root gates are closed through the idle window, not that each closes
  within one cycle of its condition.
* The hold margin of 20 ps before routing left the routed ECO nothing to mend but placed 5,414 hold buffers
  (1,246 in release 1.0), so 57,269 logic cells are placed against the specification's about 50,000 synthesized.
  A smaller margin was not tried.
* DRC ran on three draws of 59 windows on this database, which together cover 43.7% of the die
  (`scripts/drc_windows.py`); the rest was not checked.
* The register port sweep found one fault, now fixed; threshold and CONTROL writes cannot show a doubled write at the
  ports, so only SPARE_PUSH checks it.

What was run on the former weaknesses:

* Reads over one bank: the interface document gives the count buffer's size and the accepted rates (1,000 per
  1,000 cycles up to six count words, then 875, 800, 750 and 714), and the hazard run measures all ten.
* Register port retry: the core_reset run drives register accesses across, into and just after core resets of 16
  and 400 cycles and checks them at the ports; coverage shows both PORT_RETRY branches taken. It found the fault
  fixed as RF-1.
* Mem blackout race: the mem_reset run ends with 108 mem resets of minimum length, released at 54 points over four
  core_clk cycles (125 ps steps, and on and 1 ps before each clock edge), with `dram_cmd_ready` low and high, a hit
  offered in every cycle and a fill read in flight across the blackout end. It passes at RTL and gate level. The
  race seen once in an exploratory run was not reproduced.

RTL: frozen at commit `8b47c25` with `OUTSTANDING_DEPTH` 39 (runs/sizing.rst), changed since only by RF-1. The
outline is fixed at 203.904 x 138.240 um die (199.584 x 133.920 um core, 28,188 um2), the numbers in
flow/floorplan.toml, derived in doc/plan.rst at 54% on the frozen RTL (53.5% on this synthesis).

| target | specification | measured | run |
|---|---|---|---|
| accepted requests per 1,000 cycles (workload) | at least 980 | 991 (RTL and gate level) | signoff_fifth, bench |
| request-to-command latency, flash and DRAM FIFO write | at most 6 core cycles | 4 and 4 | signoff_fifth, bench |
| bench runs, RTL and gate level | all pass | 12 runs (18 of 18 bench items), 24 of 24 gate-level items | signoff_fifth |
| line and branch coverage | 90% | 99.8% lines, 99.1% branches | signoff_fifth |
| mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | signoff_fifth |
| equivalence, RTL comparison, crossings, structure, constraints, LVS, routing | pass | pass | signoff_fifth |
| DRC | no violation beyond a stock block's | 0 on 3 draws of 59 of 294 windows (43.7% of the die) | signoff_fifth, seeds 4 and 5 |
| setup slack, every mode, SS | not negative | +9.3 ps (func and capture), +300 ps shift | signoff_fifth |
| hold slack, every mode, SS and FF | not negative | +7.8 ps at FF (func, shift and capture) | signoff_fifth |
| output hold, every mode | not negative | +31.7 ps shift, +49.6 ps func at FF | signoff_fifth |
| clock insertion, pin to every register and macro pin, SS | at most 350 ps | 280.7 to 334.1 ps core_clk, 182.4 to 203.2 ps mem_clk | `make clock_report`, signoff_fifth |
| clock skew per fast domain, SS | at most 80 ps | 53.4 ps core_clk, 20.8 ps mem_clk | same |
| clock slew at TT, port register skew | 60 ps, 5% or 30 ps | 44.3 ps; 16.5 ps worst in a fast domain (core_clk, func, SS), 25.4 ps on scan_clk in shift (FF) | signoff_fifth |
| static IR drop | at most 2.5% per rail | 0.80% VDD, 0.91% VSS | signoff_fifth |
| slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | pass, worst slew 274 ps at SS | signoff_fifth |
| clock controllers | two pulses per capture, no glitch | pass | `make occ_sim`, signoff_fifth |
| no unknown control output after reset | none | pass | `make reset_xcheck`, signoff_fifth |
| scan shift through every chain | all twelve | pass, 8,364 flops | `scripts/scan_shift`, signoff_fifth |
| at-speed capture, one window per fast domain | two pulses at the functional period, domains apart | pass, 3 patterns | `make capture_sim`, signoff_fifth |
| flops off the chains | each for a known reason | 95 of 8,459 (20 clock controller, 10 reset synchronizer, 17 synchronizer first stage, 48 spare); longest load 8.12 us | `make scan_report`, signoff_fifth |
| shift-mode hold exceptions | proved | pass | `make shift_exceptions`, signoff_fifth |
| FIFO writes and root gates in the idle window | one write per entering command; gates closed | pass, RTL and synthesized netlist | `make idle_probe`, signoff_fifth |
| SLVT share | at most 35% of cells | 3.6% of 57,158 logic cells | `scripts/slvt_share`, signoff_fifth |
| idle over full-load cell power, SS | at most 15% | 12.32% (2.49 mW over 20.25 mW; leakage 0.98 mW of the idle figure) | `scripts/power_ratio`, signoff_fifth |
| hand-off views | equal to the rebuilt ones | 7 of 7 (LEF, Liberty SS/TT/FF, SDC func/shift/capture) | signoff_fifth, rebuilt |
| global route overflow | none | 0 | signoff_fifth build |
| outline | 3:2, 54%, at most 28,188 um2 | 203.904 x 138.240 um die, 28,188 um2 | signoff_fifth |
| cells | about 50,000 | 49,913 synthesized; 57,269 placed with 5,414 hold buffers and 528 spare cells | signoff_fifth |
| spare cells | about 1% of the logic cells, spread over the core | 480 in 48 groups, each with a tie cell (runs/spares.png) | signoff_fifth |

runs/signoff_fifth.rst gives the ECO passes, the longest clock branch and the DRC windows, runs/cts_third.rst the
clock tree and chain order, runs/ir_fifo_grid.rst the FIFO grid.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3, GNU make, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur` and a C compiler.

## Test

The test command is `bash .ci/run`. It runs `signoff run signoff/aveiro_tsu.toml --only lock,design,bench,coverage,mutants`,
the flow through detailed placement (`make place`, which fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), `make check_floorplan`, `make early`, `make reset_xcheck`,
`make occ_sim` and the reference model's self-test, and ends with a line of passed and failed steps.

## Build and sign-off

`make gds` builds the block from the RTL to `build/flow/final.gds` (synthesis with register clock gates, scan swap,
floorplan, power grid, placement with the clock roots fixed at their pins, scan stitching, repair, clock tree, global
and detailed route, threshold recovery, the routed timing ECO, a second shift pass at SS, the clock balance, fill,
final views). A stage reruns only when the content of its inputs changes. `make views` also writes the
hand-off views (LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC) to `build/flow/views/`; the LEF,
Liberty and SDC files are committed in `views/`, and sign-off's `rebuilt` check compares them with the rebuilt ones. `make signoff`
runs `signoff run signoff/aveiro_tsu.toml` and then the project's own checks (scan shift, at-speed capture
simulation, flops off the chains, reset four-state simulation, clock-controller simulation, clock insertion and
skew, SLVT share, idle power ratio, floorplan and scan targets, and the clock-gate and FIFO-write probe), and
fails if any of them fails. From an empty build folder the stages of run signoff_tenth took 4.3 hours together at
8 threads to the views (detailed routing 70 minutes, the routed ECO 128), and the sign-off and the own checks about
an hour beside each other (runs/signoff_tenth.rst). The SS shift pass, new since, took 38 minutes in run
signoff_eleventh (runs/signoff_eleventh.rst). `make clock_report` gives the clock
insertion at SS, TT and FF, `make clock_branch` the latest register path of each fast clock, `make pin_map` the pin
map, and `make spare_list` and `make spare_image` the spare cells.

The routed timing repair is the target `timing_eco`, its shift pass at SS `timing_eco_slow`, and the clock balance
after it `clock_balance`. The clock slew
repair `clock_eco` stays as a target outside the build.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, and rtl/macros/ with the behavioural models of the three macro types |
| tb/ | the self-checking top-level testbench and its run list |
| model/ | the reference model of the steering rules, in Python |
| formal/ | the Murphi models of the ordering protocol (`make model`) |
| constraints/ | one SDC for the modes `func`, `shift` and `capture`, and the test-mode exceptions that sign-off reads in `shift` and `capture` |
| flow/ | the OpenROAD, Yosys and OpenDB stages behind the Makefile |
| scripts/ | own checks: scan shift, at-speed capture, flops off the chains (with the broken inputs they must reject), clock insertion and skew, SLVT share, idle power, clock-controller and four-state reset simulations, the clock-gate and FIFO-write probe, floorplan and scan targets; reports of the longest clock branch, the spare cells and the DRC windows |
| doc/ | specification (plan.rst with protocol.rst), interface, integration notes, design review |
| runs/ | the run table, run records and layout pictures |
| signoff/ | the locked limits, the coverage settings and the sign-off configuration (`aveiro_tsu.toml`) |
| views/ | hand-off views written by `make views` from the final database: LEF abstract, Liberty at SS, TT and FF, SDC of each mode |
