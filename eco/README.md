# STATUS.cpl_dropped ECO

This folder keeps the metal-only ECO of release 1.2 as a record. No make target or CI step of this tree uses it,
because the all-layer builds since release 1.3 carry the change in `rtl/tsu_regs.sv`. The scripts run in the tree
of commit `9088bb4` (`make eco`), where `eco_design.py` lies in `scripts/` and `aveiro_tsu_eco1.toml` in `signoff/`.

Release 1.2 adds bit 4 of STATUS (0x004), `cpl_dropped`, to the frozen design of release 1.1 as a metal-only change.
It tells firmware that a completion has been dropped since the bit was last cleared, without polling UNKNOWN_CPL.

| Bit | Name | Access | Reset | Set by |
| --- | --- | --- | --- | --- |
| 4 | cpl_dropped | sticky, W1C | 0 after a core reset | every completion that UNKNOWN_CPL counts (parity, ID or tag check failed) |

The bit behaves as flash_error (bit 2). A set and a W1C in the same `core_clk` cycle leave it set, and a register
reset leaves it alone. Completions dropped before the run bit is set count in CPL_BEFORE_RUN and do not set it.

The frozen RTL, flow scripts and constraints stay as they were at release 1.1, so `make` still rebuilds the 1.1
database, and `eco/frozen.sha256` holds their checksums. `make eco_design` stops if any of them has changed.

| File | Purpose |
| --- | --- |
| `cpl_dropped_rtl.patch`, `cpl_dropped_tb.patch` | the RTL change and its tests, applied to a copy |
| `cpl_dropped_spares.tsv` | every pin that the change connects, as read by `metal_eco.tcl` |
| `cpl_dropped_taps.tsv` | the nets of the 1.1 database that the change reads, with the driver each must have |
| `cpl_dropped_chain.tsv` | the place of the new flop in the scan chain list |
| `cpl_dropped_access.tsv` | cells whose nets are routed again ahead of the detailed route |
| `metal_eco.tcl`, `chain_insert.py` | the ECO stage and the chain list update |
| `eco_image_dump.py`, `eco_image_render.py` | the pictures of the changed nets (`make eco_image`) |

## RTL patch

`cpl_dropped_rtl.patch` changes `rtl/tsu_regs.sv` only:

- One flop in the sticky-bit block, on `core_clk` with the synchronous core reset that dram_lost and flash_error use.
- Its set is `stat_increment[5]`, the `stat_unknown` flop of tsu_completion that also feeds the UNKNOWN_CPL
  increment register, so the bit and the counter always agree.
- Its clear is the STATUS write decode that dram_lost and flash_error already use, ANDed with write data bit 4.
- `status_word` takes the flop in bit 4, which adds one term to bit 4 of the read mux.

No port, module boundary or other register changes.

## Physical change

`make eco` rebuilds the 1.1 database from the frozen sources (`build/flow/final.odb`), synthesizes the patched copy
into `build/eco/flow/1_synth.v` (the netlist that sign-off's equivalence check compares against), and runs
`metal_eco.tcl` on the 1.1 database. The stage reads the two tables, checks that each tapped net has the driver
that the table gives, and stops on any difference. It then opens an incremental global route, lifts `dont_touch`
from the spare cells and tie nets it reconnects (odb refuses to edit them otherwise), makes the connections, and
destroys the wires of every net that gained or lost a pin. After the incremental global route closes, a detailed
route rebuilds those wires, the fill is placed again (it must add nothing), and the stage stops if any cell was
added, removed, resized or moved. The base flow's `final.tcl`, `gds.py` and view scripts then write the final
database, netlist, parasitics, GDS and hand-off views into `build/eco/flow`.

The flop stores the bit and drives its complement, so the logic is written on `cpl_dropped_n`. The reset is the
synchronized core reset, high in reset.

| Net | Spare cell | Function |
| --- | --- | --- |
| eco_cpl_dropped_live | spare_cell_9_7_nor2 | cpl_dropped and not reset |
| eco_write_data_4 | spare_cell_9_7_inv0 | write data bit 4 |
| eco_status_write | spare_cell_9_6_nor2 | a register write to STATUS in DECODE |
| eco_cpl_dropped_keep | spare_cell_9_7_nand2 | no W1C of bit 4 |
| eco_cpl_dropped_next | spare_cell_9_7_ao21 | (live and keep) or (stat_unknown and not reset) |
| eco_cpl_dropped_n | spare_cell_9_7_flop | the bit, inverted (QN) |
| eco_not_decode | spare_cell_9_7_inv1 | core_state is not DECODE |
| eco_status_read | spare_cell_10_7_nor2 | DECODE with the STATUS address |
| eco_read_data_4 | spare_cell_10_7_ao21 | D of `u_regs.core_read_data[4]`: the old term, or live during a STATUS read |

The set reuses the D input of the UNKNOWN_CPL increment register, which is already `stat_unknown` gated by the
reset, so the bit and the counter take the same edge. In DECODE with the STATUS address the frozen read mux gives
0 in bit 4, so ORing the new term into the D input of the read data register leaves every other address unchanged.

The new flop is a spare SDFHx1, already on the ungated `core_clk` branch. Its D, SI and SE leave the group's tie
net. It is stitched into scan chain 9 between `u_host_if.unit_write_data[10]` and `unit_write_data[13]`, which share
its clock leaf, and takes their scan enable. `chain_insert.py` writes the ECO's chain list,
`build/eco/flow/scan_chains.txt`, from the base list. Chain 9 grows from 811 to 812 flops, the length of the longest
chain.

The first route of the change stopped on DRT-1231 at the scan input of `tracker_page[382]`, far from the change, and
went through after that cell's nets were routed again. `cpl_dropped_access.tsv` lists the cell, so that its nets
are routed again from the start, and the retry stays for any other pin.

## Bench patch

`cpl_dropped_tb.patch` adds a model of the bit to the testbench and new checks in the completions run, so the number of
runs stays at twelve. The model sets the bit at every drop that the bench counts in UNKNOWN_CPL, clears it at a core
reset and at an acknowledged W1C of bit 4, and allows either value when a drop is transferred during that W1C. The end
check of every run compares STATUS bit 4 with the model.

| Check | Stimulus |
| --- | --- |
| Set by each drop | The seven unknown IDs one at a time (no command outstanding, index out of range in each class, class 3), then a parity error, a tag echo mismatch and a tag mismatch with an error status. Each must set the bit, and a W1C of 0x10 must clear it. |
| No set | Completions before the run bit, a good READ completion and error completions leave the bit clear. |
| Other W1C bits | A write of 0x4 clears flash_error and leaves bit 4 set. |
| Register reset | `reg_rst_n` for 4 `reg_clk` cycles with the bit set leaves it set. |
| Core reset | A set bit reads 0 after a core reset and boot. The end check of every run also covers the resets in it. |
| Same cycle | The sweep below. |

The bench sees neither the clear edge nor the set edge, so it finds the same cycle by a sweep. The bench's `reg_clk`
period is exactly 16 `core_clk` periods at a fixed phase, so every register access has the same timing. At each step
an error completion for a READ held in the flash model and a drop (ID 0xC0) are transferred on consecutive edges
against one write of 0x14, which clears flash_error and cpl_dropped at the same edge. The pair moves one `core_clk`
cycle later at each step.

- Early steps clear both bits and late steps keep both.
- The step that clears flash_error and keeps cpl_dropped is the one where the drop's set meets the clear. Exactly one
  such step must occur. A design in which the clear wins shows none, and a flash_error that loses its set shows two.
- At each step a STATUS read also meets the drop alone at the same offset. A read samples STATUS at the edge where a
  write clears it, so a drop that the W1C cleared must show in the read.
- The first step must clear both bits and the sweep must reach a step that keeps both, so a change in the port's timing
  fails the run rather than leaving the same cycle unswept.

In the patched RTL the meeting step has the drop transferred 32 `core_clk` edges after `reg_req` rises. The sweep
starts three steps earlier and runs five steps.

The sign-off configuration `signoff/aveiro_tsu_eco1.toml` runs the patched bench at RTL, on the patched copy's
synthesized netlist and on the ECO's routed netlist (gate-level simulation), and draws its mutants from the
patched RTL.

## Applying the patches

`make eco_sources` copies `rtl/` (with `rtl/macros/`), `tb/`, `design.json`, `signoff/`, `constraints/`, `doc/`,
`model/` and `flow/` into `build/eco/src` and applies both patches there with `patch -p1` and no fuzz. A hunk that
fails or applies at an offset stops make. We checked both cases on a scratch copy with a line added to
`tsu_regs.sv` (offset 1, stopped) and with a context line changed (hunk rejected, stopped). `make eco_design` then
writes `build/eco/design.json`, the copy's description with every path pointing into the copy.

## Bench runs before the physical change

The sign-off command ran from the root of the patched copy, as
`signoff run signoff/aveiro_tsu.toml --only design,bench,coverage -j 2 --out ../../eco_bench`.

| Sources | Checks | Result |
| --- | --- | --- |
| patched RTL and bench | design, bench, coverage | PASS, 12 of 12 runs, lines 99.845% (1290 of 1292), branches 99.136% (459 of 463) |
| frozen RTL, patched bench | design, bench | FAIL in the completions run only: `STATUS 00000001: cpl_dropped after unknown ID 05 is 0, expected 1` |
| frozen RTL and bench | design, bench | PASS, reference for the run time |

Deliberately wrong versions of the patched `tsu_regs.sv`, built outside the project, show each new check failing in
the completions run (seed 9), and one in the random run (seed 10).

| Fault | First failure |
| --- | --- |
| clear wins over a set in the same cycle | `STATUS at step 29: a drop was neither shown by a read nor left set by a W1C` |
| the same, read check off | `STATUS.cpl_dropped: no step kept the bit, so a drop set in the cycle of its W1C was lost` |
| flash_error clear wins | `STATUS W1C cleared flash_error and kept cpl_dropped at steps 29 and 30` |
| no core reset of the bit | `cpl_dropped after a core reset is 1, expected 0` |
| W1C does not clear | `cpl_dropped after its W1C, set by unknown ID 05 is 1, expected 0` |
| also set by error completions | `cpl_dropped after error completions is 1, expected 0`, and in the random run the end check `cpl_dropped is 1, bench expects 0` |
| register reset clears the bit | `cpl_dropped after a register reset is 0, expected 1` |

With the pair swapped in the bench the sweep stops at `kept flash_error and cleared cpl_dropped`, started at step 31
it stops at `starts too late`, and with eight steps from step 20 it stops at `no W1C came before both sets`.

The completions run simulates 64 µs instead of 48 µs. Back to back, all twelve runs took 31.0 s for the frozen
bench and 29.7 s for the patched one, and the completions run itself 0.52 s and 0.75 s. The sum moves by several
seconds with machine load (a patched run with a longer sweep took 35.3 s on a busy machine), so the limit of about
35 s has little margin.

## Not covered

- The sweep rests on two properties of the RTL that the Aveiro-TSU interface did not state before this change:
  error and dropped completions reach STATUS with the same latency, and a STATUS read samples at the edge where a
  write clears. The interface document now states the second.
- The register reset is applied with no access in flight. A register reset during a W1C of bit 4 is not tested.
- The capture simulation (`scripts/capture_sim`) is not run on the ECO. It maps the routed netlist's flops to the
  synthesized netlist by name, and the patched copy's synthesis numbers the 15 flops that have no register name
  differently from the 1.1 synthesis, whose names the routed netlist keeps. A trial with the new flop mapped to
  `u_regs.cpl_dropped` by hand still stopped on those 15. Scan shift through every chain, the new flop included,
  is run.
