# Aveiro-TSU

Aveiro-TSU is the read-disturb-aware tier steering unit of a CXL memory-expansion controller. One slice steers half of
the host address space onto 128 GB of flash, with a DRAM tier for hot pages. Each host request becomes one or two
commands on the flash command port or through the DRAM command FIFO. The block counts reads per 32 MB superblock,
relocates disturbed superblocks, and fills hot 16 KB pages into DRAM. It is one flat ASAP7 block, `aveiro_tsu`, with
`core_clk` at 800 MHz, `mem_clk` at 1 GHz, a 50 MHz register clock and a 100 MHz scan clock, nine SRAM macros, and the
modes `func`, `shift` and `capture`.

![Routed layout](runs/signoff_third.png)

The routed layout of run `signoff_third`, drawn from the final database by `make layout_image`. Standard cells are
coloured by the unit whose registers they feed, the nine macros carry their names, and the signal wiring (M2 to M7)
is dimmed under them. Top-level registers are grouped by the first word of their names.

## Status

The design is **not signed off**. Commit `8b47c25` was built from an empty build folder to GDS and `make signoff
SIGNOFF_FLAGS=--record` ran `signoff run signoff/aveiro_tsu.toml` in all three modes at SS, TT and FF with
extracted parasitics, and the own checks (run `signoff_third`, runs/signoff_third.rst, which wrote
runs/signoff.csv). Its verdict is SIGNOFF FAIL with 23 groups passing. The misses are a -1.4 ps hold on one scan
link at FF, a -10.3 ps output hold in shift at FF on 24 `dram_cmd_data` outputs, 377 ps of slew on `scan_mode` at
the mem clock controller, and the mutants (open). Every own check passes. Each miss stands in signoff/pending with
its figure. The stale pending rows of that run (setup, hold at SS, port buffers, IR, clock tree and slew) have
been removed, since those checks now pass.

The ECO stage (`flow/eco.tcl`, `flow/eco_parasitics.tcl`) repairs the routed database mode by mode and reroutes
only the nets it touched. Its func pass ran on the `signoff_third` database: 32 nets, 19.2 minutes of detailed
route, 0 violations, hold from -1.4 ps to +5.4 ps at FF in the flow's own timing. Its shift pass inserted 34 hold
buffers (68 nets), but its detailed route was killed for memory when a second routing session ran beside it, so
the shift and capture passes, the final views after the ECO and a sign-off run on them have not been run yet
(runs/eco_first.rst). The figures below are those of `signoff_third`, before the ECO.

RTL freeze: the RTL is frozen again at commit `8b47c25`, with `OUTSTANDING_DEPTH` 39 (runs/sizing.rst), 49,855
cells at synthesis (49,846 by the sign-off's count) against the specification's about 50,000, and a floorplan of
203.904 x 138.240 um die (199.584 x 133.920 um core, 28,188 um2 against the outline goal of 29,053 um2) at 54% target
utilization (53.6% on that synthesis). The reason for the change after the first freeze was the sizing rule, which
the first freeze did not apply, together with the failing test `reg_write_core_reset` and the routed setup miss.

| target | specification | measured | run |
|---|---|---|---|
| accepted requests per 1,000 cycles (workload) | at least 980 | 991 | signoff_third, bench |
| request-to-command latency, flash and DRAM FIFO write | at most 6 core cycles | 4 and 4 | signoff_third, bench |
| bench runs, RTL and gate level | all pass | 12 of 12 on RTL (with reg_write_core_reset inside the core_reset run), 24 of 24 gate-level items | signoff_third |
| line and branch coverage | 90% | pass | signoff_third |
| mutants caught | 26 of 30 and 14 of 20 | 24 of 30 (open, three rounds in runs/mutants_second.rst) and 18 of 20 | signoff_third |
| equivalence, RTL comparison, crossings, structure, constraints, DRC, LVS, routing | pass | pass (DRC on 59 of 294 windows, as the command samples) | signoff_third |
| setup slack, every mode, SS | not negative | +17.3 ps | signoff_third |
| hold slack, every mode, SS and FF | not negative | -1.4 ps at FF on 2 endpoints (open), SS passes | signoff_third |
| output hold, shift | not negative | -10.3 ps at FF on 24 outputs (open), register outputs pass | signoff_third |
| clock insertion, pin to every register and macro pin | at most 350 ps | 284.5 to 336.0 ps core_clk, 180.7 to 202.6 ps mem_clk | `scripts/clock_tree_check`, signoff_third |
| clock skew per fast domain | at most 80 ps | 51.5 ps core_clk, 21.9 ps mem_clk | same |
| static IR drop | at most 2.5% per rail | pass (drop map runs/signoff_third_ir.png) | signoff_third |
| slew and port buffers | Liberty and SDC limits, a buffer at each port | port buffers pass; 377 ps on scan_mode at SS (open) | signoff_third |
| clock controllers | two pulses per capture, no glitch | pass | `make occ_sim`, signoff_third |
| no unknown control output after reset | none | pass | `make reset_xcheck`, signoff_third |
| scan shift through every chain | all twelve | pass, 8,364 flops | `scripts/scan_shift`, signoff_third |
| at-speed capture, one window per fast domain | two pulses at the functional period, domains apart | pass, 3 patterns | `make capture_sim`, signoff_third |
| flops off the chains | each for a known reason | 47 of 8,411 (20 clock controller, 10 reset synchronizer, 17 synchronizer first stage) | `make scan_report`, signoff_third |
| shift-mode hold exceptions | proved | pass | `make shift_exceptions`, signoff_third |
| SLVT share | at most 35% of cells | 3.91% of 52,224 logic cells | `scripts/slvt_share`, signoff_third |
| idle over full-load cell power, SS | at most 15% | 11.0% (2.19 mW over 19.85 mW) | `scripts/power_ratio`, signoff_third |
| global route overflow | none | 0 | signoff_third build |
| outline | 3:2, 54%, at most 29,053 um2 | 203.904 x 138.240 um die, 53.6% | signoff_third build |
| cells | about 50,000 placed | 49,846 synthesized, 52,224 placed logic cells with 1,194 hold buffers | signoff_third build |

runs/cts_third.rst gives the clock tree, chain order and hold-buffer changes, runs/ir_fifo_grid.rst the FIFO
grid, and runs/signoff_third.rst what failed and why.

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
hand-off views (LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC) to `build/flow/views/`. `make signoff`
runs `signoff run signoff/aveiro_tsu.toml` and then the project's own checks (scan shift, at-speed capture
simulation, flops off the chains, reset four-state simulation, clock-controller simulation, clock insertion and
skew, SLVT share, idle power ratio, floorplan and scan targets), and fails if any of them fails. From a clean
checkout it took about two hours at 8 threads (runs/signoff_first.rst).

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
