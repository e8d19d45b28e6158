Aveiro-TSU specification
========================

Aveiro-TSU is the read-disturb-aware tier steering unit of a CXL memory-expansion controller. The controller carries
two slices, and each steers half of the host address space onto 128 GB of flash, with a DRAM tier for hot pages. This
block is one slice. Every host request becomes one or two commands, on the flash command port or through the DRAM
command FIFO, and the data path outside the block moves the lines.

We build the slice as one flat ASAP7 block, ``aveiro_tsu``, with ``core_clk`` at 800 MHz, about 50,000 placed cells and
nine SRAM macros. At that size the flow takes the block in one piece, flat timing is the sign-off timing, and the
350 ps insertion budget leaves no room for a second level of clock tree. The outstanding-read depth
(``OUTSTANDING_DEPTH``, accepted from 32 to 64) moves the size most, and it also sets the flash read concurrency. We
set it to 39, the depth whose synthesis comes nearest to 50,000 cells (49,855), and the sustained workload still
accepts 991 requests per 1,000 cycles at that depth.

The ports, command formats, registers and the outcome of every collision between requests are given in the
Aveiro-TSU interface document. This document covers the structure behind them, the clocks and resets, and the
floorplan with its budgets.

Units
-----

Each unit is one module in its own file. SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers, and
the wrappers are the only place where macros or kit cells are instantiated.

====================  =================================================================================================
Module                Function
====================  =================================================================================================
``tsu_host_if``       Input skid buffer, P0 request register, field decode, reserved-opcode count.
``tsu_remap``         Two remap macros, lane select, read-modify-write for commits and register access.
``tsu_directory``     Two directory macros, 8-way tag compare, victim choice, invalidate and install.
``tsu_read_count``    Four count banks, a write buffer of whole words per bank drained in free cycles, bypass from
                      in-flight updates and from the buffer, threshold compares.
``tsu_hazard``        Relocation-table and tracker compares, compares against requests in P1 to P3 and against the
                      same-cycle commit and install, route or hold, the hold queue.
``tsu_reloc``         16-entry relocation table, spare and retired superblock FIFOs, copy, commit and erase sequencing.
``tsu_read_tracker``  ``OUTSTANDING_DEPTH`` entries of outstanding flash reads (page, physical superblock, host tag).
``tsu_fill``          8-entry fill table, victim reservation, cancel on write, install.
``tsu_flash_out``     Flash command slot arbitration, a six-entry command queue behind the flash output register.
``tsu_completion``    Completion capture, parity and tag checks, decode by command ID, unknown and error counts.
``tsu_dram_fifo``     Two-clock FIFO on the register-file macro, Gray pointers, sequence numbers, mem-side output
                      register, count of entries lost to a mem reset.
``tsu_regs``          Register port handshake in ``reg_clk``, register file with the run bit and statistics in
                      ``core_clk``.
``tsu_occ``           On-chip clock controller, one per fast clock.
wrappers              ``tsu_sram_256x128``, ``tsu_sram_256x64``, ``tsu_regfile_32x46``, ``tsu_clock_gate``,
                      ``tsu_clock_mux``, ``tsu_sync``, ``tsu_reset_sync``.
====================  =================================================================================================

Address fields
--------------

The host sends a 64-byte line address. A superblock is 32 MB (2,048 pages of 16 KB), and 4,096 superblocks make the
128 GB of one slice.

==================  ===========  =====  ===========================================
Field               Bits         Width  Used by
==================  ===========  =====  ===========================================
superblock ``sb``   [30:19]      12     remap, read counts, relocation compare
page in superblock  [18:8]       11     flash page, copy pointer compare
line                [7:0]        8      flash and DRAM line
page number         [30:8]       23     tracker, hold queue and fill compares
directory set       [15:8]       8      directory word
directory tag       [30:16]      15     way tag
==================  ===========  =====  ===========================================

Opcode 0 is a read and opcode 1 a write. Opcodes 2 to 7 are reserved. Physical superblock numbers are 13 bits wide.
After init, 0 to 4095 form the identity mapping, and firmware holds numbers from 4096 up as spares.

Memories
--------

===========  =================  =====  ===========================================================================
Group        Macro              Count  Layout
===========  =================  =====  ===========================================================================
remap        fakeram_256x128    2      16-bit entries ``{3'b0, phys[12:0]}``, eight to a word. Macro ``sb[11]``,
                                       word ``sb[10:3]``, lane ``sb[2:0]``.
directory    fakeram_256x64     2      Word = set ``addr[15:8]``. Ways 0 to 3 in macro 0 and 4 to 7 in macro 1,
                                       each way ``{valid, tag[14:0]}`` at lane ``way[1:0]``.
read counts  fakeram_256x64     4      Bank ``sb[1:0]``, word ``sb[11:4]``, lane ``sb[3:2]``, 16-bit count.
DRAM FIFO    fakeregfile_32x46  1      Written on ``core_clk``, read on ``mem_clk``, Gray-coded pointers.
===========  =================  =====  ===========================================================================

The macros are single-port and write whole words, so every partial update is a read-modify-write. On a clock edge with
``ce_in`` high a RAM macro either writes ``wd_in`` to the word (read data is then undefined) or reads the word onto
``rd_out``. The macros do not hold read data for us, so the data is registered in the cycle after the read. The
register file writes the bits selected by ``wmask_in`` on ``wclk`` and reads on ``rclk``. The DRAM FIFO asserts
``wen_in`` only at the edge at which a command enters the FIFO, one write for each command, and never in an idle
cycle, because a write costs macro power whether or not its slot is read later. The kit's behavioural models
OR a write into the old word, and the register file's model does not compile, so we keep our own models beside the
RTL. Synthesis, timing and sign-off use the kit's LEF and Liberty.

After a core reset the init sequencer writes all macros in parallel, word 0 to 255, in 256 cycles: identity remap
entries (entry i holds i), empty directory sets and zero counts.

Request pipeline
----------------

A request accepted at edge n moves through five stages, one register each.

==========  =====  ===================================================================================================
Stage       Edge   Work
==========  =====  ===================================================================================================
P0 accept   n      Skid buffer and request register. The macro addresses are driven from this register. The
                   relocation-table compare (16 x 12 bits), the tracker compare (``OUTSTANDING_DEPTH`` x page) and the
                   compares against the requests in P1 to P3 start here, because those may still allocate a
                   tracker, relocation or fill entry.
P1 lookup   n+1    The remap, directory and count macros capture the address. Compare results are registered.
P2 resolve  n+2    Macro data (about 240 ps after edge n+1) gives the remap entry, the directory hit and way, and
                   the count through the counter bypass. Relocation hits are resolved against the copy pointer.
                   Requests in P1 to P3 are compared with the same-cycle commit and fill install.
P3 decide   n+3    Route or hold, threshold compares, tracker, fill and relocation allocation, each checked again
                   against the live tables. Command registers load.
P4 issue    n+4    The flash output register loads, or the DRAM FIFO is written.
==========  =====  ===================================================================================================

The P3 decision of a request accepted at edge n therefore sees the tables as they stand after edge n+2. An accepted
request never waits for a resource. Work that needs a macro port or a flash slot outside the traffic is scheduled at
the port instead, by dropping the registered ``host_req_ready`` one cycle ahead. ``host_req_ready`` is low:

* while ``core_rst_n`` is asserted (forced low asynchronously), and until init is done and the run bit is set,
* for one cycle per scheduled bubble: fill allocation and fill install (2 consecutive each), commit (2, its count
  word and its remap write), a REMAP_DATA write (2), a REMAP_DATA or COUNT_DATA read (1), a forced engine slot (1), a
  hold-queue release (1), and a count write buffer at its high-water mark (1 per drained word),
* while the free tracker entries, free hold-queue entries or free FIFO slots do not cover the requests in flight plus
  one,
* while the flash output register is full and ``flash_cmd_ready`` is low.

Engine commands (COPY, ERASE, FILL_READ) take the flash slot in any P3 cycle whose request does not use the flash
port: a DRAM hit, a reserved opcode, a held request, a bubble or an empty cycle. After 64 consecutive cycles with an
engine command waiting and no free slot, one bubble is forced at the port. All flash commands leave through one output
register in one order, and the order among waiting engine commands is free.

Read counts and thresholds
--------------------------

A flash read that misses the directory increments its superblock's 16-bit count, saturating at 0xFFFF. Directory hits
and writes do not count. A read-modify-write of a count word would cost a second macro access per read, so each bank
has a small write buffer of whole words that drains into the macro in cycles when that bank is not read, and the
lookup takes its word through a bypass from the in-flight updates and the buffer. A buffer at its high-water mark
drains through a bubble.

The new count of each flash read is compared with ``DISTURB_THRESHOLD`` and ``PROMOTE_THRESHOLD``. At or above the
disturb threshold the superblock gets a relocation entry, if it has none and one is free. A full table only delays the
relocation, because the next read at or above the threshold tries again. At or above the promotion threshold, a read
that missed the directory queues a fill of its page, if the superblock had no relocation entry before this read (so
one read that crosses both thresholds queues both), the page has no fill entry and a fill entry is free. A threshold
of 0 disables its action, so nothing is queued until firmware programs the thresholds.

Relocation
----------

A relocation copies a disturbed superblock (``old``) to a spare (``new``) page by page and then commits the new remap
entry. The 16-entry table holds ``sb``, ``old``, ``new``, the copy pointer ``ptr`` and the state.

=========  ===========================================================================================================
State      Behaviour
=========  ===========================================================================================================
QUEUED     Waits for a spare. Entries take spares from the 16-entry spare FIFO in the order they were queued.
COPYING    One COPY in flight per entry, page ``ptr`` from ``old`` to ``new``, issued in engine slots, pages 0 to
           2047 in order. A successful completion advances ``ptr``, an error completion copies the same page again.
           A single COPY in flight keeps the pointer exact even though the flash controller may complete copies out
           of order.
COMMITTED  Entered after page 2047. The commit writes ``remap[sb] = new`` and zeroes the count of ``sb`` in two
           bubbles. The old superblock is kept, and writes go to both locations, until firmware has read
           RELOC_COMMIT, recorded the mapping and acknowledged it.
RETIRING   Waits until no tracker entry and no fill entry reads ``old`` and the retired FIFO has room, then issues
           ERASE(``old``) in an engine slot. On its completion ``old`` enters the 16-entry retired FIFO with the error
           flag from the status, and the entry frees.
=========  ===========================================================================================================

The acknowledgement step exists for a core reset. Firmware reloads whatever mapping it has recorded, and until it
records ``new`` it holds ``old``, which is complete because every write below the pointer and every write after the
commit also went to ``old``. The routing of each request through these states is given in the Aveiro-TSU interface
document, section Superblock under relocation.

Fill
----

A fill copies a hot flash page into a DRAM way. The 8-entry fill table holds page, physical superblock, set, way and
state. At allocation the victim is an invalid way of the set that no other fill has reserved, else the next unreserved
way after a global round-robin pointer. The victim is invalidated at once (directory read-modify-write, two bubbles),
and FILL_READ then issues in an engine slot. When it completes without error, and no write to the page has cancelled
the fill, the install writes the way with the page's tag (two more bubbles), and the DRAM FILL command is written into
the FIFO by the same slot. Allocations and installs take the directory one at a time, lowest fill entry first, so an
install can wait while lower entries allocate and install. The entry keeps its page until the install has passed P3,
so a request in flight whose page matches it is treated as a hit on the installed way. It then stays in use, with no
page, until its FILL has been transferred on the DRAM port, because the DRAM controller copies the page from the fill
buffer entry of that index. The entry notes the FIFO position of its FILL and frees once the read pointer, as
synchronized back into ``core_clk``, has passed it. With ``dram_cmd_ready`` held low the eight entries can all wait
this way, and no fill is queued meanwhile. A mem blackout frees them, since the FIFO loses their FILLs.

Hold queue
----------

Ordering hazards divert a request at P3 into an 8-entry hold queue, so one held page never stalls other traffic. A
request is held if:

* it is a write, and a tracker entry holds a READ of the same page that has not completed, at a physical superblock
  that the write programs (either of the two for PROGRAM_BOTH),
* it is a write to the copy pointer's page while that COPY is in flight,
* its page number matches a hold-queue entry, so it joins behind and one page keeps its order,
* it matches a request ahead of it in P1 to P3 that is going to the hold queue.

Reserved opcodes are never held. Each entry records what it waits for: a tracker entry, a relocation entry's COPY, or
the older entry of its page. When that event occurs the entry becomes ready, and ready entries are released oldest
first, each through a bubble in which the request re-enters P0. It then goes through every lookup again, so
its directory and remap results are fresh. The entry stays valid, and visible to the page compares, until the request
passes P3 without a hazard. If it meets a hazard again it stays held with the new cause recorded. An event in the cycle
in which the entry is written still counts, so no release is missed. Entries of different pages can be released in
consecutive cycles. Because ``host_req_ready`` drops while the free entries do not cover the requests in flight plus
one, a request reaching P3 always finds room.

Completions
-----------

Every READ, COPY, ERASE and FILL_READ carries an 8-bit command ID ``{class[1:0], index[5:0]}``: class 0 for a tracker
entry, 1 for a relocation entry, 2 for a fill entry. The completion returns the ID and an echo of the command's tag
field, and both are checked before the completion acts. An entry takes a completion only once its command has been
transferred on the flash port. Completions that arrive after a core reset and before the run bit is first set are
dropped, because their IDs may already belong to new entries. The formats and the rules per class are
in the Aveiro-TSU interface document, sections Flash commands and Flash completions.

Registers
---------

Firmware reaches the block through a 4-phase request and acknowledge port on ``reg_clk``. The port logic runs in
``reg_clk``, and the register file and statistics in ``core_clk``. The map holds:

* CONTROL with the run bit, and STATUS with init, blackout, sticky error bits and table occupancy,
* the disturb and promotion thresholds,
* SPARE_PUSH and RETIRED_POP for the superblock FIFOs,
* RELOC_COMMIT, which shows the oldest committed relocation and takes its acknowledgement,
* REMAP_INDEX with REMAP_DATA and COUNT_DATA for indirect access to the remap and count macros,
* thirteen 32-bit statistics that wrap.

Addresses, bits, reset values and side effects are in the Aveiro-TSU interface document, section Registers.

Resets
------

Each of ``core_rst_n``, ``mem_rst_n`` and ``reg_rst_n`` is active low, asserted asynchronously and released through a
two-flop synchronizer in its domain. Functional flops use the synchronized reset synchronously, because ASAP7 has no
scan flop with an asynchronous reset. The handshake outputs (``host_req_ready``, ``flash_cmd_valid``,
``flash_cpl_ready``, ``dram_cmd_valid``, ``reg_ack``) are also forced low by the raw reset of their domain, so no port
accepts a transfer from the moment a reset starts. Every root clock gate is forced open while its domain's reset is
asserted, so the gated flops see the reset edges. A flop behind a register gate (Clock gating) sees a reset edge
only where the RTL loads it in reset, which is all that its value needs.

===============  =======================  ==========================================================================
Reset            Minimum                  Effect
===============  =======================  ==========================================================================
``core_rst_n``   16 ``core_clk`` cycles   Drops every table, the hold queue and the requests in flight. Empties both
                                          sides of the DRAM FIFO (the read side through a ``mem_clk`` reset
                                          synchronizer). Clears the run bit, thresholds, STATUS and statistics.
                                          STATUS.init_done is set at most 272 ``core_clk`` cycles after
                                          ``core_rst_n`` rises. The register port keeps working.
``mem_rst_n``    16 ``mem_clk`` cycles    Empties both sides of the DRAM FIFO. DRAM commands in the FIFO and those of
                                          hits decided in P2 to P4 are dropped and counted. The mem blackout ends at
                                          most 272 ``core_clk`` cycles after ``mem_rst_n`` rises.
``reg_rst_n``    4 ``reg_clk`` cycles     Clears only the register port handshake.
===============  =======================  ==========================================================================

The minimum lengths cover every clock, pipeline and handshake that a reset must clear, counted with the root gates
closed at the start. For ``core_rst_n``:

==========================================================================================  ===============
Step                                                                                        ``core_clk``
==========================================================================================  ===============
gate enable registers see the reset and open every core root gate                           1
synchronous reset edge on every core flop, pipeline included                                1
FIFO read side through its reset synchronizer, gate and reset edge (4 ``mem_clk``)          4
pointer synchronizers, which have no reset, flushed in both directions                      4
total, against the minimum of 16                                                            10
==========================================================================================  ===============

For ``mem_rst_n`` the read side needs two ``mem_clk`` edges, and the core side must see the pulse through its
two-flop synchronizer, which needs at least three ``core_clk`` cycles (4 ``mem_clk``). Sixteen ``mem_clk`` cycles
(12.8 ``core_clk`` cycles) leave a factor of three. For ``reg_rst_n`` the handshake flops need one edge and the
acknowledge synchronizer two more, against four.

The register port sees a core reset through its own reset synchronizer in ``reg_clk``. That synchronizer asserts
asynchronously, so the port's state machine takes the reset from a copy delayed by a two-flop synchronizer, and every
flop of the port decides on the same edge, the third after the assertion. An acknowledge raised before that edge
stands until ``reg_req`` falls, because its access was performed before the reset, and that access is not performed
again. The core side's read data register has no reset, so a read acknowledged in those edges still returns the word
that it read. An access not acknowledged by that edge is withdrawn from the core side and raised again once the core
side is out of reset and idle, so it is performed against the reset state. A done that was still in the acknowledge
synchronizer is then ignored, because the reset has undone its access. A core reset never lowers ``reg_ack``. After a
core reset the core side takes no request until the port has seen the reset and its release. In the same way the
first cycle of a register reset is found on a synchronized copy of the reset, and a request counts as held through
the reset only if it was high at every edge since the reset reached the port.

Resets may come in any order and overlap. While ``core_rst_n`` is asserted the block behaves as under a core reset
alone, and nothing is counted, because the statistics are cleared. When ``mem_rst_n`` outlasts the core reset, init
runs normally and the mem blackout lasts until the mem release has been handled. ``reg_rst_n`` is independent of the
other two.

The mem blackout is the core side's answer to a DRAM controller reset. It lasts from the moment the core side sees
the mem reset until the release has been seen, the FIFO write side is ready, and the init sequencer has invalidated
the directory. Meanwhile every lookup counts as a miss, no fill is allocated or installed, and fill reads that complete
are cancelled. Reads go to flash, so ``host_req_ready`` stays high.

Clocks
------

=============  ==============================  =======  ======================================================
Clock          Source                          Period   Relation
=============  ==============================  =======  ======================================================
``core_clk``   controller PLL                  1.25 ns  main
``mem_clk``    DRAM controller DFI clock       1.0 ns   asynchronous to ``core_clk``
``reg_clk``    board management link           20 ns    asynchronous
``scan_clk``   tester                          10 ns    shift clock, slow input of both clock controllers
=============  ==============================  =======  ======================================================

There are no generated clocks. Case analysis on ``scan_mode`` and ``scan_en`` sets the modes ``func``, ``shift`` and
``capture``. The data crossings are the DRAM FIFO (Gray pointers through ``tsu_sync``) and the register handshake
(request and acknowledge through ``tsu_sync``, with the data held stable across them).

Clock controllers
~~~~~~~~~~~~~~~~~

Each fast clock enters a ``tsu_occ`` placed at its clock pin. With ``scan_mode`` low its output is the functional clock
through a static mux. With ``scan_mode`` high the output is ``scan_clk`` gated by ``scan_en`` (the shift leg), ORed
with the functional clock through an ICG (the capture leg). The ICG enable comes from a pulse counter in the
functional domain. It synchronizes ``scan_en`` with two flops, waits 16 functional cycles after the synchronized fall,
and then opens the ICG for exactly two functional cycles, provided ``scan_capture_mem`` selects this domain (0 for
``core_clk``, 1 for ``mem_clk``). Sixteen cycles are 20 ns in ``core_clk`` and 16 ns in ``mem_clk``, both longer than
the 10 ns allowed for ``scan_en`` to reach every scan flop. The tester holds ``scan_clk`` low around every change of
``scan_en``, so neither leg switches while the other carries a pulse and the switch needs no handshake. The counter
and its synchronizer stay off the scan chains. ``reg_clk`` passes a static test mux that selects ``scan_clk`` when
``scan_mode`` is high.

Clock gating
~~~~~~~~~~~~

The idle limit (15% of full-load cell power with traffic and relocation stopped) needs the gates high in both trees,
so the root gates sit directly after each clock controller. Each is an ICG with ``scan_en`` as test enable, an enable
registered one cycle ahead, and a force open during its domain's reset. The enable falls at the first edge of its
clock after the gate's condition holds, and the gate passes no edge after that one until the condition ends. The
enable registers leave reset high, so in the first cycle after a reset the enable falls one edge later.

============  ============  ========================================================================  ============
Clock         Gate          Closed when                                                               Enable falls
============  ============  ========================================================================  ============
``core_clk``  pipeline and  the skid buffer and P0 to P3 are empty, no completion or table event is   1 cycle
              macros        being applied, no engine command, bubble or register access is pending,
                            no init or mem blackout runs, and the hold queue, the flash output
                            register, the count write buffer and the DRAM FIFO (as its write side
                            sees it) are empty
``core_clk``  tracker       P2 and P3 are empty and no completion or table event is being applied     1 cycle
``core_clk``  relocation    no relocation or fill entry is valid, P2 and P3 are empty, no completion  1 cycle
              and fill      or table event is being applied and no register access is in progress
              engines
``core_clk``  statistics    no counter increments                                                     1 cycle
``mem_clk``   FIFO read     the read side sees an empty FIFO, and no macro read or output register    1 cycle
              side          word is pending
============  ============  ========================================================================  ============

The skid buffer, the control and status registers, the completion capture and the synchronizers stay on the ungated
branch of ``core_clk``, as does the pointer synchronizer in ``mem_clk``.
The DRAM FIFO's write side, with the register file's write clock and its pointer synchronizers, is clocked from the
pipeline gate. ``make idle_probe`` checks the FIFO write rule and that every root gate stays closed through the
workload's idle window, at RTL and on the synthesized netlist, since the bench observes ports only.

Register gates
^^^^^^^^^^^^^^

At full load the root gates are open in most cycles, and in release 1.1 the clock network below them took about
10 mW of the 20.6 mW of standard-cell power (runs/power_baseline.rst). Most of it clocked registers that kept their
value through a hold mux in that cycle. From release 1.3 synthesis gives every group of registers that loads on one
enable a register gate below its root gate, so that the group sees no clock edge in a cycle in which it does not
load, and its hold muxes go.

* Yosys's ``clockgate`` pass finds the groups after generic synthesis. Each set of at least eight flops that share a
  clock and an enable gets one ICG with that enable on ENA. Flops whose synchronous reset overrides their enable
  keep their mux and the clock of their unit.
* The DRAM FIFO's read-side words (output queue, delivered pointer and its Gray copy, queue count, valid) load on
  a delivery, which the raw ``mem_rst_n`` stops at once (``dram_cmd_valid`` is forced low in reset). A gate there
  would put an unsynchronized reset on its enable, so synthesis gives these 149 flops their hold muxes back
  (``dffunmap -ce-only``) before it infers the gates.
* The RTL is unchanged, so each enable is exactly the load condition that the RTL writes, whatever unit, register
  write or init sequence drives it. Sign-off's equivalence check proves the gated netlist against the RTL.
* Synthesis names the gates ``register_gate_<n>`` and ties their test enable low. The scan swap puts it on
  ``scan_en``, as on the root gates, so every gate is open in shift and the functional enables decide in capture.
  The clock controllers' capture gates keep their test enable tied low.
* The enable is computed in the cycle before the edge and held by the ICG's latch while the clock is high. Timing
  checks it as a clock gating check at the gate's clock pin, which sees the edge one gate delay ahead of its
  registers, or a gate and a buffer ahead where the group has a buffer level of its own. The enables of the tracker,
  relocation and fill entries come from P3 registers on the pipeline branch, so those checks cross branches.
* In reset every root gate is open, and a register behind a register gate has either no reset or a reset that acts
  only with its enable, so the gate passes the reset edge exactly when the RTL loads the register. On 56 engine
  gates the synchronized core reset, which asserts asynchronously, closes the enable, so the edge at which a reset
  starts can reach those registers as a short pulse. Their entries are invalid from that edge on and are loaded
  again before they are used.

The release 1.4 synthesis has 178 register gates in front of 6,110 of the 8,630 flops. Most of them serve one
table entry or one buffered word, which loads a few times in a thousand cycles.

====================================================  =====  =============  =================
Registers                                             Gates  Flops each     Root gate
====================================================  =====  =============  =================
tracker entries (page, physical superblock, tag)      39     50             tracker
relocation entries (old, new, pointer), spare and     80     12 to 25       engine
retired FIFO slots
count write buffer entries                            12     74             pipeline
hold queue entries (address and tag, wait index)      16     8 to 46        pipeline
flash skid queue slots                                6      64             pipeline
fill table entries                                    8      36             engine
remap and directory read data and pending words       4      128 to 142     pipeline
single registers (command, port and P2/P3 words)      13     16 to 64       pipeline, engine,
                                                                            ungated, register
====================================================  =====  =============  =================

Scan
~~~~

Scan flops replace plain flops by our own OpenDB script, because the kit's scan replacement fails on ASAP7, and the
chains are stitched by location. There are twelve chains: ten in ``core_clk``, one in ``mem_clk`` and one in the
register domain. No chain mixes core and mem flops. No chain ends on a synchronizer's first stage, so the chain output
never samples a flop that may have gone metastable in capture. The clock controllers' state stays off the chains.
``scan_out[i]`` is ANDed with ``scan_mode``, so it is 0 in ``func``. At ``OUTSTANDING_DEPTH`` 39 the scan swap
of release 1.5 turns 8,576 of the 8,626 flops into scan flops. The 40 clock-controller and synchronizer
first-stage flops stay off the chains, and so do the ten reset synchronizer flops, which have an asynchronous
clear and no scan twin. The ten core chains hold 832 or 833 flops, the ``mem_clk`` chain 169 and the register chain
80 (doc/integration.rst gives the order and inversion rules).

Sizes and margins
-----------------

Utilization and outline
~~~~~~~~~~~~~~~~~~~~~~~

Utilization is standard-cell plus macro area over core area, 54% on the synthesized netlist, so the outline follows
from the first synthesis. The macro area is fixed by the LEF.

=================  =====  ============  ===========  ============
Macro              Count  Size (um)     Each (um2)   Total (um2)
=================  =====  ============  ===========  ============
fakeram_256x128    2      16.72 x 84.0  1,404.5      2,809.0
fakeram_256x64     6      16.72 x 42.0  702.2        4,213.4
fakeregfile_32x46  1      6.08 x 16.8   102.1        102.1
all macros                                           7,124.5
=================  =====  ============  ===========  ============

The architecture's first estimate of 5,500 um2 of cells gave a core of (5,500 + 7,125) / 0.54 = 23,380 um2, about
187 x 125 um. The synthesis at ``OUTSTANDING_DEPTH`` 39 has 7,191 um2 of standard cells
after the scan swap, so the core is (7,191 + 7,125) / 0.54 = 26,511 um2. A 3:2 outline, wide along the
west-to-east data flow, is 1.5 h x h with h = 132.9 um. On the placement grid the core is 199.584 x 133.920 um
(53.6%) and the die 203.904 x 138.240 um (28,188 um2).

Release 1.3 keeps this outline. Its synthesis has 36,075 cells by sign-off's count, against 49,913 in release 1.1, because every
register gate takes the place of the hold muxes of its group, and 5,975 um2 of standard cells after the scan swap,
which fills the same core to 49.0%.

From the RTL freeze on, this outline is fixed. The core size and the 2.16 um die margin are numbers in
``flow/floorplan.toml``, and the floorplan script no longer derives them from the cell count, so spare cells and later
changes must fit inside the same die. ``scripts/check_floorplan.py`` fails a placed or routed database whose die or
core differs from those numbers.

Floorplan
~~~~~~~~~

Coordinates were first worked out for the estimated 187 x 125 um outline. The floorplan script places the macros by
query from the same rules on the real outline (``flow/floorplan.py``).

* The macros have all their pins on one vertical edge on M4, so they sit in facing pairs, FN on the left and N on the
  right, with a logic channel of at least 12 um between them. A pair is 45.4 um wide. Macros stay in N or FN.
* A column 25 um wide along the west edge holds the host pins and P0.
* The remap pair (84 um tall) is flush with the north edge at x = 25 to 70 um. It covers y = 41 to 125 um and
  stays clear of the host pins.
* The directory pair (42 um tall) is flush north at x = 75 to 120 um. Both pairs feed the P2 logic below them.
* The four count banks form two facing pairs flush with the south edge from x = 95 um eastward.
* The FIFO macro sits at the south edge west of the count banks, with the DRAM pins, ``mem_clk``, ``mem_rst_n``, the
  mem clock controller and the ``mem_clk`` logic beside it.
* The flash command and completion pins are on the east edge above the count banks, with the output and completion
  registers at the pins.
* ``core_clk`` and its clock controller are on the north edge just east of the directory pair, off the macros. The
  register, scan, ``reg_clk``, ``scan_clk`` and remaining reset pins take the rest of the north edge.
* Power uses M1 and M2 rails, with M5 and M6 straps over the core and across the macros' M4 power pins, and M7
  straps as the block's supply pins. The FIFO macro draws about 5 mW on 6 x 17 um, so its own grid has M5 straps at
  a 1.08 um pitch and M6 straps at 2.7 um, where the core has 5.4 um. Signals route on M2 to M7.
* Cells are LVT and RVT at synthesis. SLVT is used on the clock path and where timing repair needs it, at most 35% of
  cells, and swapped back by slack once routed.

Spare cells
~~~~~~~~~~~

Spare cells are placed after global placement and scan stitching (``flow/spares.py``) for later metal-only changes.
A 12 x 8 grid of group sites covers the core, and every site whose centre lies at least 6 um outside each macro gets
one group. A group has ten cells and a tie cell of its own:

=============  ===================  =====
Name suffix    Cell                 Count
=============  ===================  =====
``inv0/1``     INVx2 (RVT)          2
``buf``        BUFx2 (RVT)          1
``nand2``      NAND2x1 (RVT)        1
``nor2``       NOR2x1 (RVT)         1
``ao21``       AO21x1 (RVT)         1
``oa21``       OA21x2 (RVT)         1
``xor2``       XOR2x1 (RVT)         1
``mux``        AO22x1 (RVT)         1
``flop``       SDFHx1 (LVT)         1
``tie``        TIELOx1 (RVT)        1
=============  ===================  =====

Cells are named ``spare_cell_<column>_<row>_<suffix>``, with the column counted from the west and the row from the south,
and the tie net is ``spare_cell_<column>_<row>_low``. Every input of a group is on its tie net, so the gates stay at a
known level and draw only leakage, and outputs are left open. The gates, the tie cells and the tie nets are
``dont_touch``, so that repair neither resizes nor removes them. The tie cell is the RVT flavour because the tie
fanout repair splits only the LVT tie cells. The ASAP7 library has no two-input mux cell, so the AO22 stands in for
one, with a spare inverter for the select.

The spare flops are clocked from the ``core_clk`` root net, so the tree stage puts them on the ungated branch and a
later change finds a clock already routed to them. They are not ``dont_touch``, because the tree builder must be free
to connect them, and they join no scan chain. Their D, SI and SE are tied low and their output is open, so they hold
no state that a test could observe, and the scan accounting lists them as spares. A change that uses a spare flop
either keeps it off the chains or links it into the nearest chain with that change. The spares are not counted in
the synthesized cell count.

Clock insertion
~~~~~~~~~~~~~~~

The other slice must balance with ours, so insertion from the clock pin to any flop is held to 350 ps at SS, including
the 5% derate. Skew is at most 80 ps in each fast domain.

===================================  ===========
Part of the clock path               Budget (ps)
===================================  ===========
clock controller (mux, ICG, OR)      50
root clock gate                      50
tree, including derate               250
total                                350
===================================  ===========

The controller is placed at its pin, the clock path cells may use SLVT, and a clock tree trial on the first floorplan
checks the split before routing.

A register gate stands in the tree where a leaf buffer would, so it takes no share of the budget of its own. Its
clock pin sits on the net of the tree level above the leaves, and its delay takes the place of a leaf buffer's. The
tree stage gives it an SLVT cell, ICGx3 up to 8 flops and ICGx5 above. Sign-off holds the clock slew at the
registers to 60 ps at TT. In the first build of release 1.3, gates that drove 25 to 36 flops over 60 to 80 um read
74 to 96 ps there, and groups of 25 flops over 80 to 125 um up to 136 ps, while every gate on at most 20 flops and
every group under 60 um stayed at 60 ps or less. So a gate drives its flops directly only up to 20 flops within
60 um (width plus height). A larger or wider group is cut by location into groups of at most 25 flops and 60 um on
LVT BUFx16f buffers below its gate, and that gate moves one level higher. A group whose box overlaps a macro is cut
too, whatever its size, since its wire must run round the macro. In release 1.4's build three such groups read
89.6 ps at TT.

Clock tree
~~~~~~~~~~

The tree is built in branches, one below each root gate and one for the ungated registers, so that no root gate
waits at a leaf of another tree.

* Each clock controller and its root gates are fixed in the rows next to the clock pin before global placement, on
  SLVT cells (AO22x2 for the muxes, ICGx5 for the gates). The ungated registers get their own root buffer beside
  them. The pin net and the controller output net are short and are not buffered.
* Each branch gets its own tree of SLVT buffers (BUFx4 to BUFx16f), with clock wires estimated on M6, whose values
  came closest to the extracted arrivals of release 1.1. The roots stay fixed, because the tree builder otherwise
  moves them to the centre of their sinks.
* The tree builder hangs a clock gate on the root of its branch and builds a tree below it, so the registers behind
  the register gates move to their gate's clock net while the tree is built. Each gate then takes its registers
  back, at the centre of its group, and its clock pin goes on the input net of the leaf buffer that holds most of
  them, or the nearest net of that level with fewer than eight gates. A leaf buffer left without loads is removed.
  The leaf balance treats the net below a register gate as a leaf and puts its delay cells ahead of the gate.
* The tree stage's wire estimate (M6 values, chosen for arrival times) read the slew of spread clock nets at about
  half of what the routed nets showed. Estimated with M4 values, nets up to 30 ps at TT stayed under 50 ps after
  routing. So every leaf or gate net whose slew reads over 40 ps at SS with M4 values is cut by location into two
  halves, each on a buffer at its centre. A net that drives buffers or gates is cut only from 80 ps, since its cut
  adds a level to a whole subtree.
* The registers of a few large gates then sit two buffer levels below their gate and come out up to 30 ps after
  every other leaf. In up to five rounds the gate above each leaf among the latest 3% moves one level up, and the
  nets that it joins are cut again where needed, so the leaf balance does not delay every other leaf to those gates.
  This comes ahead of the branch balance, which would otherwise delay a branch for its middle and leave it the
  latest once the other branches' late gates have moved.
* A tree net whose buffer loads lie more than 60 um from its driver gets a BUFx16f at the centre of the far loads.
  Registers that the builder left on a non-leaf buffer, or more than 30 um from their leaf, move to the nearest leaf
  of their branch. The macros' clock pins leave the net during tree building and join the leaf of their nearest flop.
* The branches of one domain are balanced by BUFx2 delay cells ahead of each early root gate, until the middle of
  every branch's arrival range lines up with the latest branch, and no further than keeps the branch's latest
  register at the domain's latest. The ungated branch runs while the root gates are closed, so it takes all its
  room at its root, where one chain serves every leaf. Ahead of the gate a delay cell drives one pin. Delay cells
  are LVT, which leaks a sixth of SLVT, and add about 19 ps each at SS.
* Registers on a net that also clocks gates or buffers get a leaf buffer of their own when they are more than two
  delay steps early, so the leaf balance can reach them.
* Every SLVT tree buffer and register gate takes its LVT cell where each register below it keeps 8 ps per swapped
  cell on its path ahead of the domain's latest register (threshold balance). An LVT BUFx16f is about 5 ps slower at
  SS and leaks a sixth as much, and most leaves would otherwise take delay cells for that time.
* Each leaf whose latest register is more than half a delay step ahead of the domain's latest gets BUFx2 delay cells
  ahead of its leaf buffer (leaf balance). The cells are inserted at the leaf buffer, and legalization spreads a
  chain, in release 1.4's build by up to 21 um across a macro edge, which made each cell about 37 ps. So every round
  is legalized before the next one is measured, the first round inserts half of each count, and the target stays the
  latest register of the first round.
* In shift the mem registers run on ``scan_clk`` beside the core registers, and the mem tree is shorter. BUFx2 delay
  cells on the ``scan_clk`` leg of the mem clock controller, ahead of its test mux, bring the latest mem register in
  shift to the latest core register, so that the DRAM outputs meet their hold budget. The ``func`` and ``capture``
  mem tree does not pass them.
* The register domain takes ``scan_clk`` through the scan leg of its clock mux in shift and capture, about 100 ps
  ahead of the core registers at FF, since ``scan_clk`` reaches those through a chain of slew buffers and the clock
  controllers' muxes. The routed ECO's shift pass puts LVT BUFx2 cells on that leg until the middle of the domain's
  arrivals meets the mean ``scan_clk`` arrival at FF, where the register port's output budgets bind (11 cells in
  release 1.5's build: 366.9 against 369.8 ps). Those cells slow down more toward SS than the core registers' path,
  so at SS the domain comes 84 ps after the mean, and a second shift pass repairs hold at SS alone. ``func`` keeps
  the tree stage's alignment of the domain.

After routing, extraction reads the arrivals differently from the tree stage's estimate, by up to 21 ps either way
in release 1.5's build, which doubled the skew. The clock balance stage, after the routed ECO, therefore moves tree
cells below the root gates one threshold flavour on the extracted database: toward SLVT where their latest register
comes after 390 ps and toward RVT where their earliest comes before 330 ps, as long as every register below them
stays in that window. A flavour swap keeps footprint, place and wire, so nothing is routed again, and no session
of the stage extracts: extraction rewrites every wire of the database that a session would write and drops the
router's patches, so every session reads the parasitics that the ECO's extraction session wrote. Each test mode
gives back the swaps on the clock paths of any path that it fails, and the stage fails on any negative slack.

The sessions on the routed database read the shift constraints with ``scan_en`` free (``flow/mode_constraints.tcl``).
With ``scan_en`` held at 1 an ICG passes no clock edge in OpenSTA, so the gated registers would go untimed and out
of the mean clock arrival, and the port budgets would take another reference register than sign-off. Left free,
the sessions time the same paths as sign-off's shift mode, and the scan flops' functional paths as well.

``runs/cts_second.rst`` records how each step was found. ``scripts/clock_tree_check`` measures insertion from the
pin and global skew over every register and macro clock pin below the controller. The controller's own flops run
on the pin clock, exchange data only with the controller and are judged on insertion alone.

Port budgets
~~~~~~~~~~~~

Every port is registered at the edge. The table shows what remains of a cycle after the external delay and the setup
uncertainty (38 ps on ``core_clk``, 30 ps on ``mem_clk``). Clock insertion delays the launch of an output, so for
outputs it comes out of the remainder. For inputs it delays the capture and adds to the remainder.

========================================  =============  ==============  =================================
Path                                      External (ps)  Remainder (ps)  After 350 ps insertion (ps)
========================================  =============  ==============  =================================
``flash_cmd_*``, ``flash_cpl_ready`` out  680            532             182 for clock-to-Q and pin buffer
``host_req_ready`` out                    560            652             302
``dram_cmd_*`` out                        400            570             220
host and flash inputs                     560            652             652 plus insertion, less setup
``dram_cmd_ready`` in                     400            570             570 plus insertion, less setup
========================================  =============  ==============  =================================

The flash outputs are the tightest, so their flops sit at the east pins. The minimum input delay is 0, so each input
needs a hold path about as long as the fast-corner insertion, which hold repair adds with delay cells. The inputs have
the setup room for it. Register ports (10 ns) and scan ports (5 ns against the 10 ns ``scan_clk``) have ample room.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A request accepted at edge n loads the flash output register, or writes the DRAM FIFO, at edge n+4. That is 4 cycles
against the specification's 6, for every request not diverted by an ordering hazard and with ``flash_cmd_ready``
high. Bubbles never add latency to an accepted request, because they are taken at the port.

The sustained workload must accept at least 980 requests per 1,000 cycles. We share out the 20 bubbles as below.

================================  ============  =================================================  =======
Cause                             Bubbles each  Events per 1,000 cycles                            Bubbles
================================  ============  =================================================  =======
fill allocation and install       4             2                                                  8
commit                            2             0.25 (a relocation needs 2,048 COPY round trips)   0.5
register access to a macro        1 or 2        1                                                  2
hold-queue release                1             4                                                  4
count write buffer drain          1             2                                                  2
forced engine slot                1             0 with a free slot every 64 cycles (at most 16)    0
total                                                                                              16.5
================================  ============  =================================================  =======

Power and IR drop
~~~~~~~~~~~~~~~~~

The specification's SRAM power estimates for IR analysis are 3 mW per 256x128 macro, 2 mW per 256x64 macro and 1 mW
for the FIFO, 19 mW in all, or 30 mA at 0.63 V. The standard-cell power comes from the activity of the sustained
workload. Static IR drop is held to 2.5% per rail, which is 15.8 mV at SS. The block is a single level, so the whole
2.5% belongs to its own grid, measured from the block's power pins.

Macro models
~~~~~~~~~~~~

The fakeram and fakeregfile Liberty files have a typical corner only (0.7 V, 25 C), with a 218 ps access time and a
50 ps setup. Timing at SS and FF uses them unchanged. Every figure that rests on them, such as the P1 and P2 macro
paths, the macro power and the IR drop near the macros, is an estimate.

.. include:: protocol.rst
