# Aveiro-TSU

Aveiro-TSU is the read-disturb-aware tier steering unit of a CXL memory-expansion controller. One slice steers half of
the host address space onto 128 GB of flash, with a DRAM tier for hot pages. Each host request becomes one or two
commands on the flash command port or through the DRAM command FIFO. The block counts reads per 32 MB superblock,
relocates disturbed superblocks, and fills hot 16 KB pages into DRAM. It is one flat ASAP7 block, `aveiro_tsu`, with
`core_clk` at 800 MHz, `mem_clk` at 1 GHz, a 50 MHz register clock and a 100 MHz scan clock, nine SRAM macros, and the
modes `func`, `shift` and `capture`.

![Routed layout](runs/signoff_second.png)

The routed layout of run `signoff_second`, drawn from the final database by `make layout_image`. Standard cells are
coloured by the unit whose registers they feed, and the signal wiring (M2 to M7) is dimmed under them. Top-level
registers are grouped by the first word of their names.

## Status

The design is **not signed off**. A clean clone of commit `4ed7f19` was built to GDS and `make signoff` ran
`signoff run signoff/aveiro_tsu.toml` on it in all three modes at SS, TT and FF with extracted parasitics (run
`signoff_second`, runs/signoff_second.rst). Its verdict is SIGNOFF FAIL, and every miss stands in signoff/pending
with its figure. Run `signoff_record` repeated the whole command with `--record` on the same database, with the
test-mode exceptions of commit `7788524`, and wrote runs/signoff.csv. Figures below come from those two runs, as each
row says.

RTL freeze: the RTL is frozen at commit `4ed7f19`, with `OUTSTANDING_DEPTH` 48, 52,580 cells at synthesis and a
floorplan of 206.928 x 140.400 um die (202.608 x 136.080 um core) at 54% target utilization (53.5% on that
synthesis). Later RTL changes need a reason from a report, a review or a failing test. The one known so far is the
failing test `reg_write_core_reset` in signoff/pending.

| target | specification | measured | run |
|---|---|---|---|
| accepted requests per 1,000 cycles (workload) | at least 980 | 992 | signoff_second, bench |
| request-to-command latency | at most 6 core cycles | 4 | signoff_second, bench |
| bench runs, RTL and gate level | all pass | 12 of 12 on RTL, 24 of 24 gate-level items | signoff_second |
| line and branch coverage | 90% | 100% lines, 98.9% branches | signoff_second |
| mutants caught | 26 of 30 and 14 of 20 | 23 of 30 (open) and 18 of 20 | signoff_second |
| equivalence, RTL comparison, crossings, structure, constraints | pass | pass | signoff_record |
| setup slack, func and capture, SS | not negative | -6.5 ps on 1 endpoint (open) | signoff_record |
| hold slack, func and capture, SS and FF | not negative | -0.5 ps on 1 endpoint at SS (open), FF passes | signoff_record |
| hold slack, shift | not negative | -75 ps output hold on 34 register and scan outputs, -6.6 ps input hold at FF (open) | signoff_record |
| clock insertion, pin to every register and macro pin | at most 350 ps | 258 to 340 ps core_clk, 175 to 222 ps mem_clk | `scripts/clock_tree_check` in make signoff, signoff_second |
| clock skew per fast domain | at most 80 ps | 81.4 ps core_clk (open), 46.3 ps mem_clk | same |
| clock controllers | two pulses per capture, no glitch | pass | `make occ_sim` |
| no unknown control output after reset | none | pass | `make reset_xcheck` |
| scan shift through every chain | all twelve | pass, 8,810 flops | `scripts/scan_shift` on the routed netlist |
| at-speed capture, one window per fast domain | two pulses at the functional period, domains apart | pass, 3 patterns, every chain flop as synthesized | `make capture_sim` on the routed netlist |
| flops off the chains | each for a known reason | 45 of 8,855 (20 clock controller, 8 reset synchronizer, 17 synchronizer first stage) | `make scan_report` |
| SLVT share | at most 35% of cells | 2.56% of 57,178 logic cells | `scripts/slvt_share` |
| idle over full-load cell power, SS | at most 15% | 11.1% (2.26 mW over 20.32 mW) | `scripts/power_ratio` |
| static IR drop | at most 2.5% per rail | 2.76% VDD, 2.80% VSS at the FIFO macro (open) | signoff_second |
| DRC, LVS, routing | clean | pass (DRC on 63 of 315 windows, as the command samples) | signoff_second |
| global route overflow | none | 0 | signoff_second build |
| outline | 3:2, 54% | 202.608 x 136.080 um core, 53.5% | signoff_second build |
| cells | about 50,000 placed | 52,580 synthesized, 57,178 placed logic cells with 3,581 hold buffers | signoff_second build |
| protocol models | pass | pass, 9.5 minutes in five parts | `make model` |

The port buffers on `core_clk`, `mem_clk`, `scan_mode` and `scan_out` that the electrical and clocks checks ask
for were added in commit `c689f4e`, placed and checked early, and taken out again so that the signed-off build
is one commit. runs/signoff_first.rst and runs/signoff_second.rst say what failed, why and what is next.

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
