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

Insertion from the ``core_clk`` and ``mem_clk`` pins to any flop is budgeted at 350 ps at SS, with skew of at most
80 ps inside the block. The budget splits into 50 ps for the clock controller, 50 ps for the root gate and 250 ps of
tree. Both slices have the same budget, and the top level balances them against the measured insertion below. There
are no generated clocks, and every crossing inside the block is synchronized, so the clocks need no phase
relation.

In shift the mem registers take ``scan_clk`` through delay cells ahead of the mem clock controller's test mux, until
the latest mem register meets the latest core register. The register domain takes ``scan_clk`` through delay cells
on the scan leg of its clock mux, until the middle of its arrivals meets the mean ``scan_clk`` arrival at FF; at SS
it comes about 84 ps after the mean. In shift all three domains then run on ``scan_clk`` with close arrivals, which
keeps hold at the scan and register ports without padding. The func and capture mem tree and the func register
tree do not pass these delay cells.

Insertion is the late rising arrival from the block pin to every register and macro clock pin, on the routed
block with extracted parasitics and the constraints' derates (``make clock_report``). The clock controller's own
flops sit ahead of the tree at about 27 ps (SS) and are left out of the minimum and the skew, since they exchange
data only with the controller. The figures are those of run ``signoff_eleventh``, the layout of release 1.5 that
the hand-off views come from (``make clock_report`` on its final database).

========  ======  =====  ===============  ===============  ========
Clock     Corner  Sinks  Insertion min    Insertion max    Skew
========  ======  =====  ===============  ===============  ========
core_clk  SS      8407   330.4 ps         389.7 ps         59.3 ps
core_clk  TT      8407   244.8 ps         300.8 ps         56.1 ps
core_clk  FF      8407   195.8 ps         256.4 ps         60.6 ps
mem_clk   SS      189    171.7 ps         199.3 ps         27.6 ps
mem_clk   TT      189    129.4 ps         148.7 ps         19.3 ps
mem_clk   FF      189    107.1 ps         121.6 ps         14.5 ps
reg_clk   SS      88     333.3 ps         338.4 ps         5.1 ps
reg_clk   TT      88     239.9 ps         244.9 ps         5.0 ps
reg_clk   FF      88     186.2 ps         191.0 ps         4.8 ps
========  ======  =====  ===============  ===============  ========

``core_clk`` meets the skew budget and misses the insertion budget in this build. Its latest register, a
``tracker_page`` flop behind ``u_tracker_gate`` and a register gate, is reached at 389.7 ps and 5,942 sinks lie over
350 ps (signoff/pending). A top level must allow for this latency. ``mem_clk`` meets both budgets.

The core_clk sinks include the 48 spare flops on the ungated branch. ``scan_clk`` insertion in shift is not in the
table. With ``scan_en`` held at 1 the clock gates' SE input is constant, and OpenSTA then passes no rising edge
through them, so in run ``signoff_fifth`` only the 673 ungated and register-domain sinks got a figure (412.4 to
457.1 ps at SS, 255.2 to 291.8 ps at FF). Sign-off times the gated registers in shift and reported a mean
``scan_clk`` arrival at the port registers of 404 ps at SS and 265 ps at FF in that run.

Resets are counted in clock cycles, and a synchronous reset needs edges, so every clock must run while its reset is
asserted.

Pin map
-------

The die is 203.904 x 138.240 um. Signal pins sit on M5 on the north and south edges and on M4 on the east and
west edges, on a 0.432 um pitch. The supplies are 19 M7 straps each of VDD and VSS across the die, to be joined
from the level above. Spans are along the edge, from the west or the south corner (``make pin_map``).

=====  ====================  =====  =========  =====  ==================
Edge   Pins                  Bits   Direction  Layer  Span (um)
=====  ====================  =====  =========  =====  ==================
north  core_clk              1      in         M5     150.624 to 150.648
north  core_rst_n            1      in         M5     151.056 to 151.080
north  reg_clk               1      in         M5     151.488 to 151.512
north  reg_rst_n             1      in         M5     151.920 to 151.944
north  scan_clk              1      in         M5     152.352 to 152.376
north  reg_ack               1      out        M5     152.784 to 152.808
north  reg_addr[15:0]        16     in         M5     153.216 to 159.720
north  reg_rdata[31:0]       32     out        M5     160.128 to 173.544
north  reg_req               1      in         M5     173.952 to 173.976
north  reg_wdata[31:0]       32     in         M5     174.384 to 187.800
north  reg_write             1      in         M5     188.208 to 188.232
north  scan_capture_mem      1      in         M5     188.640 to 188.664
north  scan_en               1      in         M5     189.072 to 189.096
north  scan_in[11:0]         12     in         M5     189.504 to 194.280
north  scan_mode             1      in         M5     194.688 to 194.712
north  scan_out[11:0]        12     out        M5     195.120 to 199.896
east   flash_cmd_data[63:0]  64     out        M4     48.240 to 75.480
east   flash_cmd_ready       1      in         M4     75.888 to 75.912
east   flash_cmd_valid       1      out        M4     76.320 to 76.344
east   flash_cpl_data[31:0]  32     in         M4     76.752 to 90.168
east   flash_cpl_ready       1      out        M4     90.576 to 90.600
east   flash_cpl_valid       1      in         M4     91.008 to 91.032
south  mem_clk               1      in         M5     33.984 to 34.008
south  mem_rst_n             1      in         M5     34.416 to 34.440
south  dram_cmd_data[45:0]   46     out        M5     34.848 to 54.312
south  dram_cmd_ready        1      in         M5     54.720 to 54.744
south  dram_cmd_valid        1      out        M5     55.152 to 55.176
west   host_req_addr[30:0]   31     in         M4     51.264 to 64.248
west   host_req_opcode[2:0]  3      in         M4     64.656 to 65.544
west   host_req_ready        1      out        M4     65.952 to 65.976
west   host_req_tag[13:0]    14     in         M4     66.384 to 72.024
west   host_req_valid        1      in         M4     72.432 to 72.456
=====  ====================  =====  =========  =====  ==================

Every switching port has a buffer of its own next to the pin, and the clock pins have SLVT buffers that count into
the insertion above.

Hand-off views
--------------

``make views`` writes, from the final database, the GDS, the LEF abstract, Liberty timing models at SS, TT and FF
(each written in a session with that corner alone), the netlist, the extracted SPEF and the constraints of each
mode to ``build/flow/views/``. The LEF, the three Liberty models and the three SDC files are committed in
``views/``, and sign-off checks them against the rebuilt ones. The larger views are rebuilt, and their checksums
for a release are in doc/release_notes.rst.

The timing models are written from constraints without input drivers, since ``write_timing_model`` would
otherwise count the driving cell into every arc. The SDC files are the block's own constraints as read in each
mode (``constraints/aveiro_tsu.sdc``, with ``constraints/aveiro_tsu_test.sdc`` in ``shift`` and ``capture``),
written by OpenSTA with their port budgets resolved against the routed clock tree.

The views leave out:

* the macros' own timing variation, since the SRAM and register file models have only a typical view, which
  every corner derates by 10%,
* the test modes in the Liberty models, which are written in ``func`` alone, so the top level times shift and
  capture from the netlist, the SPEF and the mode's SDC,
* any power data in the Liberty models, and the macros' power, which is an estimate (see below),
* a second extraction corner, since the kit has one set of RC rules, so one SPEF serves SS, TT and FF.

Power and IR drop
-----------------

Standard-cell power at SS comes from the gate-level workload on the routed netlist with extracted parasitics
(``scripts/power_ratio``, run ``signoff_eleventh``, release 1.5). The full-load window is the workload's sustained
traffic, and the idle window follows it with traffic and relocation stopped and the clocks running. Leakage is
weighed by state with each output following its inputs.

=====================  ===========  ===========  =============  =============
Window                 Cells        Leakage      Internal       Switching
=====================  ===========  ===========  =============  =============
full load              12.65 mW     0.44 mW      8.34 mW        3.87 mW
idle                   1.68 mW      0.46 mW      0.89 mW        0.33 mW
=====================  ===========  ===========  =============  =============

Idle power is 13.25% of full load, within the limit of 15% (16.26% in release 1.4, 15.66% in release 1.3). The 179
register gates stop most registers in the cycles in which they do not load, while the idle figure is mostly the
clock network: the clock group takes 1.13 mW of the idle figure, 0.33 mW of it leakage.

Static IR drop with ideal supplies on the 19 M7 straps of each rail is 0.97% (6.10 mV) on the worse rail and 0.76%
(4.79 mV) on the other, against 2.5% (run ``signoff_ninth``). The top level adds its own drop
from the bumps to the straps.

The macros have no power data in their views, so sign-off charges each a fixed estimate at SS, which also sets
their share of the IR drop:

==================  =====  ==============
Macro               Count  Power, each
==================  =====  ==============
fakeram_256x128     2      3.0 mW
fakeram_256x64      6      2.0 mW
fakeregfile_32x46   1      1.0 mW
==================  =====  ==============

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
named in bits 32:30. READ and WRITE carry the host tag for the data path. The block does not reuse a fill buffer
entry until the FILL of that index has been transferred, so the controller must have taken the page of a FILL from
its fill buffer entry by the FILL's transfer on the DRAM port.

The sequence number rises by one per command, modulo 1024, and restarts at 0 after a mem reset and after a core reset
of the block. The controller checks parity and the sequence. A number that does not follow the previous one means
lost commands, and the controller reports it. A restart at 0 after a reset is expected. The block's ``mem_rst_n``
comes from the DRAM controller's own reset, so the two lose their queues together, and the block counts what it drops.

At a core reset of the block alone, ``dram_cmd_valid`` falls without a transfer, at any point of the ``mem_clk``
cycle. The controller treats that command as never sent.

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

Chains are stitched by location after global placement and ordered again by clock leaf once the tree is
built, so that consecutive flops mostly share a leaf buffer and a scan link needs little hold padding. The core
flops are split into ten chains of equal length, and the mem and register chains each take all flops of their
domain. The figures are those of run ``signoff_eleventh``, the layout of release 1.5 that the hand-off views come
from (``make scan_report`` and ``scan_chains.txt`` of its final database).

=====  ===============  =====  ======================
Chain  Domain           Flops  Output after L edges
=====  ===============  =====  ======================
0-6    ``core_clk``     833    inverted
7-9    ``core_clk``     832    true
10     ``mem_clk``      169    inverted
11     register domain  80     true
=====  ===============  =====  ======================

Loading or unloading a pattern takes 833 shift edges, set by the longest chain.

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
* Reset synchronizer: its asynchronous clear comes from the reset ports or from another reset synchronizer, and
  ASAP7 has no scan flop with one.
* Synchronizer first stage: captures from another domain and feeds a single flop of its own.

=================================  =====
Flops of run ``signoff_eleventh``  Count
=================================  =====
on the chains                      8,576
clock controllers                  20
reset synchronizers                10
synchronizer first stages          20
spare flops                        48
all                                8,674
=================================  =====

One load at 100 MHz takes 833 shift cycles (8.33 us), and the unload of the previous pattern shares them.

Spare flops are a class of their own: D, SI and SE are on a tie cell and QN drives nothing (doc/plan.rst, Spare
cells). The scan report lists them apart, the floorplan check leaves them out of the chain count, and the capture
simulation leaves them out of the comparison, since the synthesized netlist has no image of them.

Capture simulation
~~~~~~~~~~~~~~~~~~

``scripts/capture_sim`` (``make capture_sim``) runs the test sequence above on the routed netlist in Icarus, with
cell models written from the kit's Liberty functions by ``scripts/liberty_models.py``. Each pattern is a random
load through all twelve chains, the ``core_clk`` window, the ``mem_clk`` window with the register-domain pulse at
its end, and an unload that shares its cycles with the next load. Between the two windows ``scan_en`` rises with
``scan_clk`` held low, which is a shift of no edges. The primary inputs hold random values through each pattern,
and the macros start with random contents and outputs. The first load starts from unknown flops, so macro reads
and writes during it can leave unknown words, and the macros are filled again once it is in. The default is three
patterns, which take about four minutes.

The expected state comes from the synthesized netlist before scan insertion, simulated beside the routed one.
After each load every flop, macro word and macro output register of the routed netlist is copied into it, and it
then takes the same capture sequence. A clock gate's latch is copied only where the gate's clock is high in both
netlists. With the clock low the latch is transparent and follows ENA or SE of its own netlist, and the reference
ties SE low on the register gates, so a latch copied from the routed netlist while ``scan_en`` is still high would
hold 1 in the zero-delay model until its inputs next change, and pass a launch pulse that the routed gate blocks.
Release 1.3's first build (run signoff_sixth) failed this way with 410 errors. We compare against the synthesized netlist and not the RTL,
because its flops pair one to one with the routed netlist's, while the RTL has no one-to-one image of the flops.
Synthesis recodes the register port's state machine one-hot, packs small memories into wider words, merges or drops
the registers listed under ``[[retimed]]`` in ``signoff/aveiro_tsu.toml`` and leaves some flops without a register
name. Sign-off proves the routed netlist equal to the synthesized one and matches it to the RTL.

The flops and clock gates of the two netlists are paired before the simulation starts (``scripts/capture_map.py``).
A cell is paired first by its register name, which is the instance name without the cell type that synthesis
appends (``$_DFFE_PP_``). A name made only of a synthesis counter (``_89983_``) is no register name. Every other
cell, such as a flop without a register name or a spare flop that a metal-only change has put to use, is paired by
its connections. Its inputs are traced back and its output forward through combinational cells to ports, macro
pins, tie cells and cells already paired, with SI, SE and ``scan_out`` left out because the reference has no
chains. A cell is paired when exactly one cell of the other netlist reaches the same ends, and the search repeats
while it finds new pairs. Cells that are still alike, such as two bits of one pointer, are told apart by the
function of their input cones over 256 random patterns. The simulation fails before it starts when a flop or clock
gate has no counterpart or more than one. Clock gates end a cone as flops do, so a gate at any depth of the clock
tree is paired in the same way as a root gate. On release 1.1 the pairing found 8,403 cells
by name and 15 by connections, and on the release 1.2 ECO 16 by connections, among them ``spare_cell_9_7_flop``
with ``u_regs.cpl_dropped``. The pairing was seen to fail on a netlist with two unnamed flops' inputs swapped, on
two indistinguishable copies of one flop and on a clock gate that only the routed netlist has.

The simulation fails on any of these:

* a clock controller gives other than two pulses one functional period apart in its own window, or any clock
  pulses outside its window,
* a flop of another domain changes in a window,
* a chain flop, a flop off the chains, an output or a macro word differs from the reference after a window,
* a flop does not take its loaded bit, or an unloaded bit differs from the reference's captured state,
* a compared bit is unknown,
* a paired clock gate passes a different number of pulses from its counterpart in a window, or a gate's clock is
  not low or high in both netlists at the copy.

``scripts/scan_mutants`` writes broken inputs to ``build/scan_mutants`` from the recipe in
``tests/cases/scan_mutants.toml``. The capture simulation rejects its two netlists, a chain that skips one flop and
a core clock controller that passes three pulses, and ``make scan_report`` rejects its chain list, which leaves one
scan flop on no chain. The capture simulation also rejects a netlist in which one spare flop takes a functional net
on D, so that only a flop with its inputs tied is left out. On release 1.3's first build it failed on copies of the
routed netlist with one register gate's ENA tied high (181 errors), one gate's SE tied high (76), one gate's CLK
tied high (635) and one flop's D inverted (10). With the default seed no register gate of the register domain
opened in any of the three patterns, so their enabled path was only exercised by seeds 2 and 3.

Spare cells
-----------

The block holds 480 spare cells in 48 groups for metal-only changes, each group with its own tie cell (528 cells in
all, about 1% of the placed logic cells). doc/plan.rst gives the group contents, the naming and the rules. The
groups stand on a 12 x 8 grid over the core, away from the macros, and ``make spare_list`` prints each group with
its place from the final database. ``make spare_image`` draws them over the placement (runs/spares.png).

=====================  =====
Cell                   Count
=====================  =====
INVx2_ASAP7_75t_R      96
BUFx2_ASAP7_75t_R      48
NAND2x1_ASAP7_75t_R    48
NOR2x1_ASAP7_75t_R     48
AO21x1_ASAP7_75t_R     48
OA21x2_ASAP7_75t_R     48
XOR2x1_ASAP7_75t_R     48
AO22x1_ASAP7_75t_R     48
SDFHx1_ASAP7_75t_L     48
TIELOx1_ASAP7_75t_R    48
=====================  =====

The groups of the final database of run ``signoff_fifth``, as ``make spare_list`` prints them (centre of the group
and the larger side of its bounding box after legalization):

===============  ======  ======  ===========  =====
Group            x (um)  y (um)  Spread (um)  Cells
===============  ======  ======  ===========  =====
spare_cell_0_0   10.5    10.7    4.7          11
spare_cell_0_1   10.5    27.3    4.7          11
spare_cell_0_2   10.5    44.1    4.7          11
spare_cell_0_3   10.5    60.8    4.7          11
spare_cell_0_4   10.4    77.6    4.8          11
spare_cell_0_5   10.5    94.4    4.8          11
spare_cell_0_6   10.4    111.2   4.9          11
spare_cell_0_7   10.5    127.8   4.7          11
spare_cell_1_0   27.1    10.5    4.6          11
spare_cell_1_1   27.1    27.3    4.8          11
spare_cell_1_2   27.0    44.1    4.9          11
spare_cell_2_0   43.8    10.7    4.7          11
spare_cell_2_1   43.7    27.4    4.8          11
spare_cell_2_2   43.7    44.1    4.8          11
spare_cell_3_0   60.2    10.7    5.1          11
spare_cell_3_1   60.4    27.3    4.7          11
spare_cell_3_2   60.2    44.0    5.1          11
spare_cell_4_1   77.0    27.4    4.7          11
spare_cell_4_2   77.0    44.1    4.9          11
spare_cell_5_3   93.7    60.8    4.7          11
spare_cell_5_4   93.7    77.6    4.7          11
spare_cell_6_3   110.3   60.8    4.8          11
spare_cell_6_4   110.3   77.6    4.7          11
spare_cell_7_3   126.7   60.8    5.2          11
spare_cell_7_4   126.9   77.6    4.7          11
spare_cell_8_3   143.6   60.8    4.7          11
spare_cell_8_4   143.5   77.5    4.9          11
spare_cell_8_5   143.6   94.2    4.7          11
spare_cell_8_6   143.6   111.1   4.7          11
spare_cell_8_7   143.6   127.8   4.7          11
spare_cell_9_3   160.2   60.6    4.7          11
spare_cell_9_4   160.2   77.8    4.8          11
spare_cell_9_5   160.1   94.5    5.0          11
spare_cell_9_6   160.2   110.8   4.6          11
spare_cell_9_7   160.2   127.7   4.7          11
spare_cell_10_0  176.8   10.7    4.8          11
spare_cell_10_1  176.8   27.4    4.7          11
spare_cell_10_2  176.8   44.0    4.8          11
spare_cell_10_3  176.7   60.6    4.9          11
spare_cell_10_4  176.8   77.6    4.7          11
spare_cell_10_5  176.8   94.4    4.7          11
spare_cell_10_6  176.9   111.0   4.9          11
spare_cell_10_7  176.8   127.8   4.7          11
spare_cell_11_3  193.5   60.8    4.7          11
spare_cell_11_4  193.5   77.8    4.7          11
spare_cell_11_5  193.5   94.4    4.7          11
spare_cell_11_6  193.5   111.0   4.7          11
spare_cell_11_7  193.5   127.7   4.7          11
===============  ======  ======  ===========  =====

A change that uses a spare gate disconnects the inputs it needs from the group's tie net and reconnects them, and
connects the output. The gates and tie nets are ``dont_touch``, so an ECO script must clear the flag on the cells
it uses. Spare flops are already on the ``core_clk`` tree (ungated branch), so only their D, SI, SE and QN change.


Release 1.2
-----------

Release 1.2 adds STATUS bit 4, cpl_dropped, as a metal-only ECO on the routed database of release 1.1. The ECO is
rebuilt by ``make signoff`` at commit ``9088bb4``. From release 1.3 on the bit is part of the RTL, and its cells are
placed and routed with the rest of the block.
The bit is sticky and cleared by writing 1, as flash_error is, and every completion that UNKNOWN_CPL counts sets it
at the edge at which the counter counts. A set and a W1C at the same edge leave it set. A core reset clears it and
a register reset leaves it alone. Firmware that polled UNKNOWN_CPL to find dropped completions can read STATUS
instead. Release 1.1 reads 0 in the bit, so firmware can tell the two releases apart only by a dropped completion.

Ports, pins, the outline, the cells and their places are those of release 1.1, so the LEF abstract is unchanged and
the top level needs no new floorplan. The Liberty models and the netlist are new. The change uses nine spare cells
in three groups, and 471 spare cells stay free for later changes.

==================  =====================  =========================================================
Group               Cells used             Function
==================  =====================  =========================================================
spare_cell_9_7      SDFHx1, NOR2, AO21,    the cpl_dropped flop with its set, clear and core reset,
                    NAND2, two INV         and the inverted DECODE state
spare_cell_9_6      NOR2                   a register write to STATUS
spare_cell_10_7     NOR2, AO21             bit 4 of the register read data for a STATUS read
==================  =====================  =========================================================

The new flop is stitched into scan chain 9 between ``u_host_if.unit_write_data[10]`` and
``u_host_if.unit_write_data[13]``, which now holds 812 flops. No chain became longer than 812, so a load still
takes 812 shift cycles. The chains hold 8,365 flops, and 47 spare flops are left. Test patterns of release 1.1 do not fit release 1.2 and must be generated again from its
netlist and chain list (``build/eco/flow/scan_chains.txt``).
