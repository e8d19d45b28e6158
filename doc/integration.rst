Aveiro-TSU integration notes
============================

The controller carries two Aveiro-TSU slices. Each needs its three functional clocks and resets, firmware that
maintains the superblock mapping, and a flash controller and a DRAM controller that keep the ordering rules below.
Ports, formats and registers are specified in the Aveiro-TSU interface document.

Clocks
------

===========  =====  ==============================  ========  ======================================================
Clock        Pin    Source                          Period    Notes
===========  =====  ==============================  ========  ======================================================
core_clk     north  controller PLL                  1.25 ns   through the block's own clock controller
mem_clk      south  DRAM controller DFI clock       1.0 ns    DDR5-8000 at 1:4, asynchronous to core_clk
reg_clk      north  board management link           20 ns     asynchronous, replaced by scan_clk in test modes
scan_clk     north  tester                          10 ns     may be held low in functional mode
===========  =====  ==============================  ========  ======================================================

Insertion from the ``core_clk`` and ``mem_clk`` pins to any flop is at most 350 ps at SS, with skew of at most 80 ps
inside the block. The budget splits into 50 ps for the clock controller, 50 ps for the root gate and 250 ps of tree.
Both slices have the same budget, and the top level balances them against the measured insertion of each. The run
records give it for each fast clock at SS and FF. There are no generated clocks, and every crossing inside the block
is synchronized, so the clocks need no phase relation.

Resets are counted in clock cycles, and a synchronous reset needs edges, so every clock must run while its reset is
asserted.

Hand-off views
--------------

``make views`` writes the GDS, the LEF abstract, Liberty timing models at SS, TT and FF (each written in a session
with that corner alone), the netlist, the extracted SPEF and the constraints to ``build/flow/views/``. The
constraints are ``constraints/aveiro_tsu.sdc`` for every mode, with ``SIGNOFF_MODE`` set to ``func``, ``shift`` or
``capture``, and ``constraints/aveiro_tsu_test.sdc`` added in ``shift`` and ``capture``. The timing models are
written without input drivers. Insertion measured on the routed block at SS with extracted parasitics is 258 to
340 ps in ``core_clk`` and 175 to 222 ps in ``mem_clk`` (``scripts/clock_tree_check``, run ``signoff_first``).

Reset and start-up
------------------

After power-up, and whenever the core state is lost, firmware brings the block up in this order.

#. With the clocks running, assert ``core_rst_n`` for at least 16 ``core_clk`` cycles, ``mem_rst_n`` for at least 16
   ``mem_clk`` cycles and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles, in any order and overlap.
#. Release them and poll STATUS until init_done is set, at most 272 ``core_clk`` cycles after ``core_rst_n`` rises.
#. Program DISTURB_THRESHOLD and PROMOTE_THRESHOLD. At 0 neither relocations nor fills happen.
#. Reload every remap entry that differs from identity. For each, write the logical superblock to REMAP_INDEX and
   then the recorded physical superblock to REMAP_DATA.
#. Push erased spare superblocks through SPARE_PUSH, up to 16. A read of SPARE_PUSH shows the room left.
#. Wait until the flash controller has no command outstanding. Late completions of commands sent before the reset
   arrive meanwhile and are counted in CPL_BEFORE_RUN. Without this wait a late completion could meet a reused
   command ID.
#. Set CONTROL.run. ``host_req_ready`` rises.

A mem reset alone needs no firmware action. The block sends reads to flash until the directory refills, and it
reports lost DRAM commands in STATUS.dram_lost and DRAM_DROPPED. After a register reset firmware repeats any access
whose acknowledgement it did not see, once it has checked the state that access would change.

Firmware duties
---------------

* Relocation commits. Poll RELOC_COMMIT. When bit 31 is set, record the mapping of the logical superblock to the new
  physical one durably, then write RELOC_COMMIT to acknowledge. Until the acknowledgement the old superblock is kept
  complete, so a core reset before it loses nothing.
* Spare pool. Keep the spare FIFO supplied with erased superblocks that no logical superblock maps to. A relocation
  waits without a spare, and the block does not check the numbers it is given.
* Retired superblocks. Read RETIRED_POP until bit 31 is clear. A superblock without the error flag is erased and can
  return to the spare pool. One with the flag failed its erase and is taken out of use. While the retired FIFO is full,
  erases wait and their relocation entries stay occupied.
* After a core reset the relocation table and both superblock FIFOs are lost. Every superblock pushed as a spare and
  not seen in an acknowledged commit may hold a partial copy, and this includes the destination of a relocation that
  was never acknowledged. Firmware erases each such superblock through the flash controller before pushing it again.
  The old superblock of an acknowledged relocation that never came out of RETIRED_POP is erased the same way before
  reuse.
* REMAP_DATA is written only during start-up, or for a superblock without a relocation entry. A value written for a
  superblock under relocation takes effect only after the entry frees, and the commit overwrites it.
* Statistics are 32 bits and wrap. At one request per cycle ACCEPTED wraps after 5.4 s, so firmware reads them more
  often than that.
* STATUS.dram_lost and STATUS.flash_error are sticky and cleared by writing 1.
* Register accesses are acknowledged within 64 ``reg_clk`` cycles once the block is out of reset and, for the unit
  registers at 0x010 to 0x028, init is done. A longer wait means the port is broken.

Flash controller
----------------

The block issues flash commands without waiting for earlier ones to finish and relies on the flash controller for
ordering. It must:

* execute commands in any order, except that a read of a page (READ, COPY source, FILL_READ) never executes ahead of
  an earlier write of the same physical page (PROGRAM, PROGRAM_BOTH, COPY destination),
* execute two writes of the same physical page in command order, while a write may go ahead of an earlier read,
* execute an ERASE after every earlier command to that superblock,
* program both locations of a PROGRAM_BOTH atomically, and for a COPY read the source page and program the
  destination page,
* return exactly one completion for each command with bit 1 set, in any order, with the command ID, the tag field
  echoed and even parity, and none for PROGRAM and PROGRAM_BOTH,
* deliver the page read by a FILL_READ to the fill buffer entry given by the index of its command ID, where the DRAM
  controller's FILL of the same index finds it,
* treat a command whose valid falls without a transfer, which happens only at a core reset of the block, as never
  sent,
* tell firmware when no command is outstanding.

Reads of a page that has a write in flight are answered from the controller's write buffer. The block holds back a
write behind an outstanding read of the same page, so the controller never has to order a write after a read.

DRAM controller
---------------

The DRAM controller reads commands from the FIFO output in order. It executes commands to one slot in that order, and
a FILL writes the whole 16 KB page of the slot, lines ``slot*256`` to ``slot*256 + 255``, from the fill buffer entry
named in bits 32:30. READ and WRITE carry the host tag for the data path.

The sequence number rises by one per command, modulo 1024, and restarts at 0 after a mem reset and after a core reset
of the block. The controller checks parity and the sequence. A number that does not follow the previous one means
lost commands, and the controller reports it. A restart at 0 after a reset is expected. The block's ``mem_rst_n``
comes from the DRAM controller's own reset, so the two lose their queues together, and the block counts what it drops.

Test mode
---------

The block has twelve scan chains (``scan_in[i]`` to ``scan_out[i]``): ten in ``core_clk``, one in ``mem_clk`` and
one in the register domain. Core and mem flops capture in separate windows, chosen by ``scan_capture_mem``.

#. Set ``scan_mode`` to 1 with ``scan_clk`` low before the first shift, and hold it for the whole session. Hold the
   three resets deasserted. ``core_clk`` and ``mem_clk`` keep running at their functional frequencies.
#. Shift with ``scan_en`` at 1 and ``scan_clk`` at up to 100 MHz. All chains shift together. Set
   ``scan_capture_mem`` for the next capture during the shift.
#. Stop ``scan_clk`` low, then drop ``scan_en``.
#. Keep ``scan_en`` low for at least 50 ns. The selected domain's clock controller synchronizes the fall of
   ``scan_en``, waits 16 functional cycles and passes exactly two functional pulses, launch and capture. The 16
   cycles (20 ns in ``core_clk``, 16 ns in ``mem_clk``) cover the 10 ns that ``scan_en`` may take to reach every
   scan flop.
#. To capture the register domain, give one ``scan_clk`` pulse after the functional pulses, at least 40 ns after
   ``scan_en`` fell, and return ``scan_clk`` low.
#. Raise ``scan_en`` with ``scan_clk`` low and shift out while the next pattern shifts in.

==================  =================  ==================================================  ============
Window              scan_capture_mem   Pulses                                              Ends by
==================  =================  ==================================================  ============
``core_clk``        0                  2 at 1.25 ns, 18 to 21 cycles after the fall        36.3 ns
``mem_clk``         1                  2 at 1.0 ns, 18 to 21 cycles after the fall         31.0 ns
register domain     either             1 ``scan_clk`` pulse, given by the tester           tester
==================  =================  ==================================================  ============

The end times add the 10 ns ``scan_en`` distribution to 21 functional cycles, and the 50 ns window leaves margin over
both. The tester holds ``scan_clk`` low around every change of ``scan_en``, which the clock controllers rely on for a
glitch-free switch. Scan ports are timed at 5 ns against ``scan_clk``.

Scan chains
~~~~~~~~~~~

Every scan flop (SDFH) is on exactly one chain, and no chain mixes clock domains. The clock-controller state, the
reset synchronizers and the first stage of every synchronizer are plain flops and stay off the chains, so no chain
output samples a flop that may have gone metastable in capture. A chain runs from ``scan_in[i]`` to the scan input
of its first flop, from each flop's QN to the scan input of the next, and from the last QN to ``scan_out[i]``
through the AND with ``scan_mode``.

The SDFH cell has only an inverting output, so every stage inverts. After a chain of L flops has taken L shift
edges, ``scan_out[i]`` shows the bit that was at ``scan_in[i]`` L edges earlier, inverted when L is odd, and the
flop at position k holds that position's input bit inverted when k is even. The flow writes the order of every
chain, from ``scan_in`` to ``scan_out``, to ``scan_chains.txt`` next to the placed database, and that list goes
with the netlist to pattern generation.

Chains are stitched by location after global placement. The core flops are split into ten regions of equal
count by repeated cuts across the longer side, and each region is ordered along bands that fold back, so both
ends of a chain face the scan pins at the north-east corner. The mem and register chains each take all flops of
their domain. The figures below come from stitching the global placement of the place_second run.

=====  ===============  =====  ======================  ===============
Chain  Domain           Flops  Output after L edges    Scan wire (um)
=====  ===============  =====  ======================  ===============
0-5    ``core_clk``     857    inverted                1,966 to 2,199
6-9    ``core_clk``     856    true                    1,591 to 1,861
10     ``mem_clk``      169    inverted                783
11     register domain  75     inverted                146
=====  ===============  =====  ======================  ===============

Scan wire is the Manhattan distance between the connected pins, summed over a chain, and comes to 20.3 mm for the
block. About 2.9 mm of it is the links to and from the scan pins, since every chain starts and ends at the
north-east corner. Loading or unloading a pattern takes 857 shift edges, set by the longest chain.

``scripts/scan_shift`` checks the chains on a gate-level netlist in Icarus with the kit's cell models and the
project's macro models. It holds ``scan_mode`` and ``scan_en`` at 1, runs ``core_clk`` and ``mem_clk`` at their
functional frequencies, and shifts a pseudo-random pattern through all twelve chains at 100 MHz for twice the
longest chain plus 64 edges. It fails unless every chain's output matches its input after exactly the listed
length with the listed inversion, no output bit is unknown once the chain is full, and every flop holds the bit
its position in the list predicts after each of the last 16 edges.

Flops off the chains
~~~~~~~~~~~~~~~~~~~~

``make scan_report`` counts the flops of the routed database against ``scan_chains.txt`` and gives every flop off
the chains a class, read from its connections and not from its name. A flop in no class fails the report.

* Clock controller: clocked straight from ``core_clk`` or ``mem_clk``, ahead of the controller, so ``scan_clk``
  never reaches it.
* Reset synchronizer: its asynchronous clear comes from the reset ports alone, and ASAP7 has no scan flop with one.
* Synchronizer first stage: captures from another domain and feeds a single flop of its own.

=============================  =====
Flops of the routed build      Count
=============================  =====
on the chains                  8,810
clock controllers              20
reset synchronizers            8
synchronizer first stages      17
all                            8,855
=============================  =====

One load at 100 MHz takes 857 shift cycles (8.57 us), and the unload of the previous pattern shares them.

Capture simulation
~~~~~~~~~~~~~~~~~~

``scripts/capture_sim`` (``make capture_sim``) runs the test sequence above on the routed netlist in Icarus, with
cell models written from the kit's Liberty functions by ``scripts/liberty_models.py``. Each pattern is a random
load through all twelve chains, the ``core_clk`` window, the ``mem_clk`` window with the register-domain pulse at
its end, and an unload that shares its cycles with the next load. Between the two windows ``scan_en`` rises with
``scan_clk`` held low, which is a shift of no edges. The primary inputs hold random values through each pattern,
and the macros start with random contents. The default is three patterns, which take about four minutes.

The expected state comes from the synthesized netlist before scan insertion, simulated beside the routed one.
After each load every flop, clock-gate latch, macro word and macro output register of the routed netlist is copied
into it, and it then takes the same capture sequence. We compare against the synthesized netlist and not the RTL,
because it holds every register under the routed netlist's name, while the RTL has no one-to-one image of the
flops. Synthesis recodes the register port's state machine one-hot, packs small memories into wider words, merges
or drops the registers listed under ``[[retimed]]`` in ``signoff/aveiro_tsu.toml`` and leaves 15 flops without a
register name. Sign-off proves the routed netlist equal to the synthesized one and matches it to the RTL.

The simulation fails on any of these:

* a clock controller gives other than two pulses one functional period apart in its own window, or any clock
  pulses outside its window,
* a flop of another domain changes in a window,
* a chain flop, a flop off the chains, an output or a macro word differs from the reference after a window,
* a flop does not take its loaded bit, or an unloaded bit differs from the reference's captured state,
* a compared bit is unknown.

``scripts/scan_mutants`` writes broken inputs to ``build/scan_mutants`` from the recipe in
``tests/cases/scan_mutants.toml``. The capture simulation rejects its two netlists, a chain that skips one flop and
a core clock controller that passes three pulses, and ``make scan_report`` rejects its chain list, which leaves one
scan flop on no chain.
