# Aveiro-TSU

Aveiro-TSU is the read-disturb-aware tier steering unit of a CXL memory-expansion controller. One slice steers half of
the host address space onto 128 GB of flash, with a DRAM tier for hot pages. Each host request becomes one or two
commands on the flash command port or through the DRAM command FIFO. The block counts reads per 32 MB superblock,
relocates disturbed superblocks, and fills hot 16 KB pages into DRAM. It is one flat ASAP7 block, `aveiro_tsu`, with
`core_clk` at 800 MHz, `mem_clk` at 1 GHz, a 50 MHz register clock and a 100 MHz scan clock, nine SRAM macros, and the
modes `func`, `shift` and `capture`.

![Routed layout](runs/signoff_fourth.png)

The routed layout of run `signoff_fourth`, drawn from the final database by `make layout_image`. Standard cells are
coloured by the unit whose registers they feed, the nine macros carry their names, and the signal wiring (M2 to M7)
is dimmed under them. Top-level registers are grouped by the first word of their names.

## Status

Release 1.0 (doc/release_notes.rst). The design is **not signed off**: the mutants are open. Commit `6eded8d` was
built to GDS, with the routed ECO stage, and `make signoff SIGNOFF_FLAGS=--record` ran `signoff run
signoff/aveiro_tsu.toml` in all three modes at SS, TT and FF with extracted parasitics, and the own checks (run
`signoff_fourth`, runs/signoff_fourth.rst, which wrote runs/signoff.csv). Every check of the command passed except
the mutants and three pending rows under which nothing failed any more, which were then removed. Every own check
passes. `signoff run --release` then ran once on the same database and ended in SIGNOFF FAIL with 29 groups
passing and only the mutants failing, since the release bars fail an open item. The build reused the build folder
of the previous run for the stages up to scan stitching, whose inputs are unchanged; it was not built from an
empty folder.

Open:

* Mutants: 24 of 30 drawn mutants caught over all modules (85%, that is 26, needed) and 18 of 20 in control logic.
  Three rounds of better tests are in runs/mutants_second.rst, and the row in signoff/pending gives for each
  survivor why no stimulus at the documented ports tells it from the design.
* The DRC check samples 59 of the die's 294 windows a draw. Three draws passed (default, `--seed 2`, `--seed 3`);
  the rest of the die was not checked.
* Known weaknesses: sustained reads over more than six count words of one bank are accepted at 875 down to 714 per
  1,000 cycles; the register port's PORT_RETRY waiting branch is not covered by a directed test; the capture
  simulation compares against the synthesized netlist and not the RTL (doc/integration.rst, Capture simulation);
  and a possible race at the end of the mem blackout, seen once in an exploratory run together with a rejected
  handshake, which was neither reproduced nor analysed further.

RTL freeze: the RTL is frozen at commit `8b47c25`, with `OUTSTANDING_DEPTH` 39 (runs/sizing.rst), 49,855 cells at
synthesis (49,846 by the sign-off's count) against the specification's about 50,000, and a floorplan of
203.904 x 138.240 um die (199.584 x 133.920 um core, 28,188 um2 against the outline goal of 29,053 um2) at 54% target
utilization (53.6% on that synthesis).

| target | specification | measured | run |
|---|---|---|---|
| accepted requests per 1,000 cycles (workload) | at least 980 | 991 (RTL and gate level) | signoff_fourth, bench |
| request-to-command latency, flash and DRAM FIFO write | at most 6 core cycles | 4 and 4 | signoff_fourth, bench |
| bench runs, RTL and gate level | all pass | 18 of 18 bench items, 24 of 24 gate-level items | signoff_fourth |
| line and branch coverage | 90% | 99.8% lines, 99.1% branches | signoff_fourth |
| mutants caught | 26 of 30 and 14 of 20 | 24 of 30 (open) and 18 of 20 | signoff_fourth |
| equivalence, RTL comparison, crossings, structure, constraints, LVS, routing | pass | pass | signoff_fourth |
| DRC | no violation beyond a stock block's | 0 on 3 draws of 59 of 294 windows | signoff_fourth, seeds 2 and 3 |
| setup slack, every mode, SS | not negative | +19.8 ps (func and capture), +331 ps shift | signoff_fourth |
| hold slack, every mode, SS and FF | not negative | +5.1 ps at FF (func), +5.2 ps (shift and capture) | signoff_fourth |
| output hold, every mode | not negative | +29.5 ps shift, +52.3 ps func at FF | signoff_fourth |
| clock insertion, pin to every register and macro pin, SS | at most 350 ps | 280.6 to 336.5 ps core_clk, 309.9 to 330.9 ps mem_clk | `make clock_report`, signoff_fourth |
| clock skew per fast domain, SS | at most 80 ps | 55.9 ps core_clk, 21.1 ps mem_clk | same |
| clock slew at TT, port register skew | 60 ps, 5% or 30 ps | 40.4 ps, 16.9 ps worst (mem_clk) | signoff_fourth |
| static IR drop | at most 2.5% per rail | 0.76% VDD, 0.95% VSS (runs/signoff_fourth_ir.png) | signoff_fourth |
| slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | pass, worst slew 254 ps at SS | signoff_fourth |
| clock controllers | two pulses per capture, no glitch | pass | `make occ_sim`, signoff_fourth |
| no unknown control output after reset | none | pass | `make reset_xcheck`, signoff_fourth |
| scan shift through every chain | all twelve | pass, 8,364 flops | `scripts/scan_shift`, signoff_fourth |
| at-speed capture, one window per fast domain | two pulses at the functional period, domains apart | pass, 3 patterns | `make capture_sim`, signoff_fourth |
| flops off the chains | each for a known reason | 47 of 8,411 (20 clock controller, 10 reset synchronizer, 17 synchronizer first stage); longest load 8.12 us | `make scan_report`, signoff_fourth |
| shift-mode hold exceptions | proved | pass | `make shift_exceptions`, signoff_fourth |
| SLVT share | at most 35% of cells | 3.9% of 52,325 logic cells (4.3% of their area) | `scripts/slvt_share`, signoff_fourth |
| idle over full-load cell power, SS | at most 15% | 11.07% (2.20 mW over 19.87 mW; leakage 0.98 mW of the idle figure) | `scripts/power_ratio`, signoff_fourth |
| hand-off views | equal to the rebuilt ones | 7 of 7 (LEF, Liberty SS/TT/FF, SDC func/shift/capture) | signoff_fourth, rebuilt |
| global route overflow | none | 0 | signoff_fourth build |
| outline | 3:2, 54%, at most 29,053 um2 | 203.904 x 138.240 um die, 28,188 um2 | signoff_fourth |
| cells | about 50,000 | 49,846 synthesized, 52,388 placed with 1,246 hold buffers | signoff_fourth |

runs/signoff_fourth.rst gives the causes and fixes of the last misses and the ECO passes, runs/cts_third.rst the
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

`make gds` builds the block from the RTL to `build/flow/final.gds` (synthesis, scan swap, floorplan, power grid,
placement with the clock roots fixed at their pins, scan stitching, repair, clock tree, global and detailed route,
fill, final views). A stage reruns only when the content of its inputs changes. `make views` also writes the
hand-off views (LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC) to `build/flow/views/`; the LEF,
Liberty and SDC files are committed in `views/`, and sign-off's `rebuilt` check compares them with the rebuilt ones. `make signoff`
runs `signoff run signoff/aveiro_tsu.toml` and then the project's own checks (scan shift, at-speed capture
simulation, flops off the chains, reset four-state simulation, clock-controller simulation, clock insertion and
skew, SLVT share, idle power ratio, floorplan and scan targets), and fails if any of them fails. From a clean
checkout it took about two hours at 8 threads (runs/signoff_first.rst). `make clock_report` gives the clock
insertion at SS, TT and FF, and `make pin_map` the pin map.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, and rtl/macros/ with the behavioural models of the three macro types |
| tb/ | the self-checking top-level testbench and its run list |
| model/ | the reference model of the steering rules, in Python |
| formal/ | the Murphi models of the ordering protocol (`make model`) |
| constraints/ | one SDC for the modes `func`, `shift` and `capture`, and the test-mode exceptions that sign-off reads in `shift` and `capture` |
| flow/ | the OpenROAD, Yosys and OpenDB stages behind the Makefile |
| scripts/ | own checks: scan shift, at-speed capture, flops off the chains (with the broken inputs they must reject), clock insertion and skew, SLVT share, idle power, clock-controller and four-state reset simulations, floorplan and scan targets |
| doc/ | specification (plan.rst with protocol.rst), interface, integration notes, design review |
| runs/ | the run table, run records and layout pictures |
| signoff/ | the locked limits and the sign-off configuration |
| views/ | hand-off views written by `make views` from the final database: LEF abstract, Liberty at SS, TT and FF, SDC of each mode |
