# Aveiro-TSU

Aveiro-TSU is the read-disturb-aware tier steering unit of a CXL memory-expansion controller. One slice steers half of
the host address space onto 128 GB of flash, with a DRAM tier for hot pages. Each host request becomes one or two
commands on the flash command port or through the DRAM command FIFO. The block counts reads per 32 MB superblock,
relocates disturbed superblocks, and fills hot 16 KB pages into DRAM. It is one flat ASAP7 block, `aveiro_tsu`, with
`core_clk` at 800 MHz, `mem_clk` at 1 GHz, a 50 MHz register clock and a 100 MHz scan clock, nine SRAM macros, and the
modes `func`, `shift` and `capture`.

![Placed design](runs/place_second.png)

The placed design of run `place_second` (logic blue, flops orange, buffers green, macros grey, pins red).

## Status

The design is **not signed off**. It has been taken through detailed placement, with a clock-tree trial on an earlier
placement. Routing, GDS and the full `signoff` run are the next work. Figures below come from commit `9068f67` unless a
row says otherwise. The run names point at runs/.

| target | specification | measured | run |
|---|---|---|---|
| accepted requests per 1,000 cycles (workload) | at least 980 | 992 | mutants_first (its bench step), test=workload |
| request-to-command latency | at most 6 core cycles | 4 | same run |
| bench runs | all pass | 11 of 11 | same run |
| mutants caught | 26 of 30 and 14 of 20 | 16 of 30 (open, in tb/pending) and 14 of 20 | mutants_first |
| setup slack core_clk, placed, SS, ideal clocks | trial goal -62 ps, sign-off 0 | +9.7 ps | place_second |
| setup slack mem_clk, placed | trial goal -50 ps, sign-off 0 | +33.7 ps | place_second |
| hold slack, placed, SS | no negative slack | +25.4 ps | place_second |
| utilization at floorplan | 54% | 53.5% | place_second |
| outline | 3:2 | 202.608 x 136.080 um core, 206.928 x 140.400 um die | place_second |
| cells | about 50,000 placed | 52,580 synthesized; 61,371 placed besides taps, of which 8,870 are scan-input ties that stitching removes (OUTSTANDING_DEPTH 48) | place_second |
| clock insertion | at most 350 ps | 334 to 553 ps (core_clk), 341 to 541 ps (mem_clk), not met | cts_trial_first (placement of place_first) |
| clock skew per fast domain | at most 80 ps | 219 ps (core_clk), 200 ps (mem_clk), not met | cts_trial_first |
| clock controllers | two pulses per capture, no glitch | pass | `make occ_sim` |
| no unknown control output after reset | none | pass | `make reset_xcheck` |
| protocol models | pass | pass, 9.5 minutes in five parts | `make model` |
| SLVT share | at most 35% of cells | not measured yet | |
| idle over full-load power | at most 15% | not measured yet | |
| static IR drop | at most 2.5% per rail | not measured yet | |
| line and branch coverage | 90% | not run yet | |
| timing in every mode at SS and FF | no negative slack | not run yet (FF Liberty not read by the flow) | |

What is open is listed in doc/design_review.rst and runs/. The early sign-off check (`make early`) passes its checks in
every mode (SIGNOFF PARTIAL, as it must be before routing).

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3, GNU make, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur` and a C compiler.

## Test

The test command is `bash .ci/run`. It runs `signoff run signoff/aveiro_tsu.toml --only lock,design,bench,mutants`, the
flow through detailed placement (`make place`, which fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), `make check_floorplan`, `make early`, `make reset_xcheck`,
`make occ_sim` and the reference model's self-test, and ends with a line of passed and failed steps.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, and rtl/macros/ with the behavioural models of the three macro types |
| tb/ | the self-checking top-level testbench and its run list |
| model/ | the reference model of the steering rules, in Python |
| formal/ | the Murphi models of the ordering protocol (`make model`) |
| constraints/ | one SDC for the modes `func`, `shift` and `capture` |
| flow/ | the OpenROAD, Yosys and OpenDB stages behind the Makefile |
| scripts/ | own checks: clock-controller simulation, four-state reset simulation, floorplan and scan targets |
| doc/ | specification (plan.rst with protocol.rst), interface, integration notes, design review |
| runs/ | the run table, run records and layout pictures |
| signoff/ | the locked limits and the sign-off configuration |
