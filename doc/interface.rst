Aveiro-TSU interface
====================

Aveiro-TSU turns each host request into flash and DRAM commands and checks the completions that come back. Every port
is registered at the edge. Outputs come straight from flops, inputs go straight into flops, and a ready input steers
only a skid or output register. The structure behind the ports is described in the Aveiro-TSU specification.

Ports
-----

Budgets are the external input or output delay in ``func`` against the port's clock. In ``shift`` every port is timed
at 5 ns against ``scan_clk``. In ``capture`` the host, flash and DRAM ports keep their functional budgets, and the
register and scan ports take 5 ns, because ``reg_clk`` is replaced by ``scan_clk`` in both test modes.

====================  ===  =====  ============  ===========  =====
Port                  Dir  Width  Clock         Budget (ns)  Edge
====================  ===  =====  ============  ===========  =====
``core_clk``          in   1                                 north
``core_rst_n``        in   1      async                      north
``mem_clk``           in   1                                 south
``mem_rst_n``         in   1      async                      south
``reg_clk``           in   1                                 north
``reg_rst_n``         in   1      async                      north
``scan_clk``          in   1                                 north
``host_req_valid``    in   1      ``core_clk``  0.56         west
``host_req_ready``    out  1      ``core_clk``  0.56         west
``host_req_addr``     in   31     ``core_clk``  0.56         west
``host_req_tag``      in   14     ``core_clk``  0.56         west
``host_req_opcode``   in   3      ``core_clk``  0.56         west
``flash_cmd_valid``   out  1      ``core_clk``  0.68         east
``flash_cmd_ready``   in   1      ``core_clk``  0.56         east
``flash_cmd_data``    out  64     ``core_clk``  0.68         east
``flash_cpl_valid``   in   1      ``core_clk``  0.56         east
``flash_cpl_ready``   out  1      ``core_clk``  0.68         east
``flash_cpl_data``    in   32     ``core_clk``  0.56         east
``dram_cmd_valid``    out  1      ``mem_clk``   0.40         south
``dram_cmd_ready``    in   1      ``mem_clk``   0.40         south
``dram_cmd_data``     out  46     ``mem_clk``   0.40         south
``reg_req``           in   1      ``reg_clk``   10           north
``reg_write``         in   1      ``reg_clk``   10           north
``reg_addr``          in   16     ``reg_clk``   10           north
``reg_wdata``         in   32     ``reg_clk``   10           north
``reg_ack``           out  1      ``reg_clk``   10           north
``reg_rdata``         out  32     ``reg_clk``   10           north
``scan_mode``         in   1      ``scan_clk``  5            north
``scan_en``           in   1      ``scan_clk``  5            north
``scan_capture_mem``  in   1      ``scan_clk``  5            north
``scan_in``           in   12     ``scan_clk``  5            north
``scan_out``          out  12     ``scan_clk``  5            north
====================  ===  =====  ============  ===========  =====

The parameter ``OUTSTANDING_DEPTH`` (default 39, 32 to 64) sets the number of tracker entries. ``scan_out`` is
``scan_mode`` ANDed with the chain output, so it is 0 in ``func``. Functional behaviour is defined with ``scan_mode``
low only.

Handshakes
----------

The host request, flash command, flash completion and DRAM command ports use valid and ready.

* A transfer happens on a rising edge of the port's clock at which valid and ready are both high.
* Valid, once high, holds with its data until the transfer. The block obeys this on its outputs, and the host, flash
  controller and DRAM controller must obey it on theirs. The only exception is a reset of the block's domain, which
  forces the block's valid outputs low at once (section Resets against transfers).
* Ready may change at any edge, whether or not valid is high.
* ``flash_cpl_ready`` is high except while ``core_rst_n`` is asserted and during init. It stays high while the run
  bit is clear, so late completions are drained and counted.

The register port uses a 4-phase handshake.

#. The host sets ``reg_addr``, ``reg_write`` and ``reg_wdata`` no later than it raises ``reg_req``, and holds them
   until ``reg_ack`` rises.
#. The block performs the access in ``core_clk`` and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high. For a write it has no meaning.
#. The host drops ``reg_req``, and the block then drops ``reg_ack``. The next request may rise once ``reg_ack`` is
   low.

``reg_ack`` rises at most 64 ``reg_clk`` cycles after the latest of the rise of ``reg_req``, the release of
``core_rst_n`` and, for addresses 0x010 to 0x028, the setting of STATUS.init_done.

A core reset never lowers ``reg_ack``. The port decides at the third ``reg_clk`` edge after the assertion of
``core_rst_n`` (the fourth, if the assertion falls within a flop's setup time before the first edge). An access whose
``reg_ack`` rose before that edge was performed before the reset. Its ``reg_ack`` stays high until ``reg_req`` falls,
and it is not performed again. Every other access that meets a core reset, including one that finds ``core_rst_n``
asserted, waits and is performed after the release, against the reset state, even if the core side had already
performed it. Its ``reg_ack`` rises no earlier than the fourth ``reg_clk`` edge after the release.

Commands per request
--------------------

Address fields are listed in the Aveiro-TSU specification, section Address fields. ``phys`` is the physical superblock
from the remap entry, corrected by a relocation entry as described in section Superblock under relocation. Flash
commands go to (``phys``, page, line), and DRAM commands to slot ``set*8 + way``.

==========  =========  ==============================================  =============  ================
Request     Directory  Commands                                        Tracker entry  Read count
==========  =========  ==============================================  =============  ================
read        hit        DRAM READ                                       none           unchanged
read        miss       flash READ                                      allocated      +1, saturating
write       hit        DRAM WRITE and flash PROGRAM (or PROGRAM_BOTH)  none           unchanged
write       miss       flash PROGRAM (or PROGRAM_BOTH)                 none           unchanged
reserved    any        none                                            none           unchanged
==========  =========  ==============================================  =============  ================

The two commands of a write hit leave at P4 in the same cycle. With ``flash_cmd_ready`` low the DRAM WRITE still
enters the FIFO at P4, and the PROGRAM follows the flash commands ahead of it. With ``flash_cmd_ready`` high and no
hold, a request accepted at edge n loads ``flash_cmd_valid`` or writes the DRAM FIFO at edge n+4. A write to a page
with a fill entry that has not installed cancels that fill. A flash read whose new count is at or above a threshold
may queue a relocation or a fill, as the Aveiro-TSU specification states in section Read counts and thresholds.
Reserved opcodes are accepted, produce no command and are counted in ACCEPTED and RESERVED_OPCODES only.

Flash commands
--------------

``flash_cmd_data[0]`` is even parity over bits 63:1, so the XOR of all 64 bits is 0. The command ID is
``{class[1:0], index[5:0]}``, with class 0 for a tracker entry (index below ``OUTSTANDING_DEPTH``), 1 for a relocation
entry (0 to 15) and 2 for a fill entry (0 to 7). Class 3 is never sent. In the aux field the ID sits in bits 7:0 and
bits 12:8 are 0. Opcodes 6 and 7 are never sent.

=====  =============  ==========  ==========  ============  ===========  ==========  ==========
Bits   Field          READ        PROGRAM     PROGRAM_BOTH  COPY         ERASE       FILL_READ
=====  =============  ==========  ==========  ============  ===========  ==========  ==========
63:61  opcode         0           1           2             3            4           5
60:48  aux            ID          0           ``old``       ID           ID          ID
47:34  tag            host tag    host tag    host tag      ``new``      0           0
33:21  superblock     ``phys``    ``phys``    ``new``       ``old``      ``old``     ``phys``
20:10  page           page        page        page          ``ptr``      0           page
9:2    line           line        line        line          0            0           0
1      completion     1           0           0             1            1           1
0      parity
=====  =============  ==========  ==========  ============  ===========  ==========  ==========

For COPY the destination ``new`` sits in tag bits 12:0 with bit 13 at 0, and the source is ``old``. PROGRAM_BOTH
programs ``new`` and ``old`` atomically. Bit 1 tells the flash controller whether a completion is expected.

``flash_cmd_data`` changes only at a ``core_clk`` edge after which ``flash_cmd_valid`` is high, so it holds its last
value while valid is low. A core reset is the one exception (section Resets against transfers).

Flash completions
-----------------

=====  ===========================================================
Bits   Field
=====  ===========================================================
31:24  command ID
23:15  status, 0 for success, any other value an error
14:1   tag echo, bits 13:0 of the command's tag field (47:34)
0      even parity over bits 31:1
=====  ===========================================================

Every completion is accepted while ``flash_cpl_ready`` is high. A command is outstanding from its transfer on the
flash port until its completion. The checks below apply in order, and the first that matches decides.

==============  ==============  ===================================================================================
Effect          Counted in      Condition
==============  ==============  ===================================================================================
dropped         CPL_BEFORE_RUN  run bit not yet set since the last core reset
dropped         UNKNOWN_CPL     parity wrong
dropped         UNKNOWN_CPL     class 3, index out of range, no command outstanding on the ID, or a tag echo that
                                differs from the outstanding command's tag field
success                         status 0, see below
error           ERROR_CPL       status not 0, see below
==============  ==============  ===================================================================================

A completion dropped by the parity, ID or tag check also sets STATUS.cpl_dropped (release 1.2 on), at the edge at
which UNKNOWN_CPL counts it, so firmware need not poll the counter; one dropped before the run bit is set does not.
A dropped completion changes nothing else. An error also sets STATUS.flash_error. Clearing the run bit later does not
drop completions again.

==============  ===========================================  =====================================================
Command         Success                                      Error
==============  ===========================================  =====================================================
READ            tracker entry released                       tracker entry released as on success, the data path
                                                             reports the error to the host
COPY            ``ptr`` advances, commit after page 2047     the same page is copied again, ``ptr`` stays
ERASE           ``old`` enters the retired FIFO, entry       ``old`` enters the retired FIFO with its error flag
                freed                                        set, entry freed
FILL_READ       fill installs, unless cancelled or in the    fill cancelled, victim way stays invalid, entry freed
                mem blackout
==============  ===========================================  =====================================================

DRAM commands
-------------

``dram_cmd_data[0]`` is even parity over bits 45:1. The DRAM line address is ``slot*256 + line``.

=====  ===============  ==========  ==========  ================================
Bits   Field            READ        WRITE       FILL
=====  ===============  ==========  ==========  ================================
45:44  opcode           0           1           2 (3 is never sent)
43:30  tag              host tag    host tag    fill entry index in 32:30, 0 above
29:19  slot             set*8+way   set*8+way   set*8+way
18:11  line             line        line        0
10:1   sequence number
0      parity
=====  ===============  ==========  ==========  ================================

The sequence number counts every command written into the FIFO, modulo 1024, starting from 0 after a core or a mem
reset. FILL writes the whole page that the flash controller returned for the FILL_READ with the same fill entry index.

``dram_cmd_data`` changes only at a ``mem_clk`` edge that transfers a command or after which ``dram_cmd_valid`` is
high. The transfer of the last waiting command can leave a stale word on it, which then holds while valid is low and
carries no command. Core and mem resets are the exception (section Resets against transfers).

Registers
---------

Addresses are byte addresses, and every register is 32 bits. Bits not listed read 0 and ignore writes. Any address not
listed, including one with ``reg_addr[1:0]`` not 0, reads 0 and ignores writes. Reset values apply after a core reset.
The register reset clears only the handshake.

=========  =================  ======  =========  ==========================================================================
Address    Name               Access  Reset      Bits and side effects
=========  =================  ======  =========  ==========================================================================
0x000      CONTROL            RW      0          Bit 0 run. ``host_req_ready`` is low while run is 0. Clearing run stops
                                                 acceptance only. Requests already accepted or held, and engine work,
                                                 carry on.
0x004      STATUS             R/W1C   0          Bit 0 init_done (R). Bit 1 dram_lost (sticky, W1C). Bit 2 flash_error
                                                 (sticky, W1C). Bit 3 mem_blackout (R). Bit 4 cpl_dropped (sticky,
                                                 W1C; release 1.2 on, reads 0 in 1.1): set by every completion that
                                                 UNKNOWN_CPL counts. Bits 12:8 relocation entries in use, 19:16 fill
                                                 entries in use, 27:24 hold-queue entries in use (R).
0x008      DISTURB_THRESHOLD  RW      0          Bits 15:0. 0 disables relocation.
0x00C      PROMOTE_THRESHOLD  RW      0          Bits 15:0. 0 disables fills.
0x010      SPARE_PUSH         W/R     0          Write pushes ``wdata[12:0]`` into the 16-entry spare FIFO, ignored
                                                 when full. A read has no side effect and returns bit 31 full and
                                                 bits 4:0 entries.
0x014      RETIRED_POP        R       0          A read pops the oldest entry and returns bit 31 valid, bit 30 erase
                                                 error and bits 12:0 physical superblock. When empty it reads 0 and
                                                 pops nothing.
0x018      RELOC_COMMIT       R/W     0          A read returns the first COMMITTED entry in commit order, with bit
                                                 31 valid, bits 27:16 logical superblock and bits 12:0 ``new``. A
                                                 write (any data) acknowledges that entry, which then retires. When
                                                 none is committed a read returns 0 and a write is ignored.
0x020      REMAP_INDEX        RW      0          Bits 11:0, logical superblock for REMAP_DATA and COUNT_DATA.
0x024      REMAP_DATA         RW      identity   Read returns bits 12:0 of the remap entry at REMAP_INDEX. Write sets
                                                 it to ``wdata[12:0]``. A read takes one bubble and a write two.
0x028      COUNT_DATA         R       0          Read count of superblock REMAP_INDEX in bits 15:0. One bubble.
0x040      statistics         R       0          Thirteen 32-bit counters up to 0x070, which wrap. Listed below.
=========  =================  ======  =========  ==========================================================================

=======  ================  ==============================================================================================
Address  Statistic         Counts
=======  ================  ==============================================================================================
0x040    ACCEPTED          transfers on the host port, reserved opcodes included, re-entries from the hold queue not
0x044    FLASH_READS       READ commands issued
0x048    FLASH_PROGRAMS    PROGRAM and PROGRAM_BOTH commands issued
0x04C    DRAM_HITS         reads and writes decided as directory hits, including hits on an installing fill
0x050    RESERVED_OPCODES  requests with opcode 2 to 7
0x054    UNKNOWN_CPL       completions dropped by the parity, ID or tag checks
0x058    ERROR_CPL         completions with a non-zero status that passed the checks
0x05C    CPL_BEFORE_RUN    completions dropped because the run bit was not yet set
0x060    RELOCATIONS       commits
0x064    FILLS_INSTALLED   fills installed
0x068    FILLS_CANCELLED   fills that ended without an install (write, error, mem blackout)
0x06C    DRAM_DROPPED      DRAM commands lost to a mem reset
0x070    HOLDS             requests that entered the hold queue, once each
=======  ================  ==============================================================================================

FLASH_READS, FLASH_PROGRAMS and DRAM_HITS count at the request's P3 decision.

Where requests meet
-------------------

Acceptance order is the order of transfers on the host port, and a request released from the hold queue takes the
acceptance edge of its re-entry. Flash commands of requests leave in acceptance order, and engine commands take the
free slots between them. DRAM commands enter the FIFO in acceptance order and leave it in that order.

Two timing rules settle most meetings.

* The P3 decision of a request uses the tracker, relocation and fill tables as they stand in its P3 cycle. A
  completion transferred at edge k is captured, decoded and applied to the tables at edge k+3, so a request whose P3
  cycle starts at that edge or later sees it, and one whose P3 cycle starts at edge k+1 or earlier does not.
  Whether a request whose P3 cycle starts at edge k+2 is held or not is free, because both outcomes keep the order
  below.
* Work done in bubbles (fill allocation, install, commit, register access to a macro) is seen by every request
  accepted after its bubbles and by none accepted before them.

Same page
~~~~~~~~~

Hazards are tracked per page, so two lines of one page meet like two requests to one line. In the table, k is the
edge at which the completion of the first request's READ is transferred.

======================  ===============================  ===================================================================
First request           Second request                   Outcome
======================  ===============================  ===================================================================
read                    read                             Order free. Each gets its own command, and two misses count twice.
write                   read                             The read's command leaves after the write's. The read returns the
                                                         written data, from DRAM (FIFO order) or flash (controller order).
read, miss              write at distance 1, 2, 3 or     Held until the READ completes (HOLDS). Its command leaves after the
                        later, decided before the        completion transfer at edge k, so the read returns the old data.
                        completion is applied
read, miss              write decided after the          Not held.
                        completion is applied
read, hit               write                            Not held. The DRAM READ is ahead of the DRAM WRITE in the FIFO.
write                   write                            Not held. Commands leave in acceptance order.
any held request        read or write                    Joins behind it (HOLDS) and leaves after it.
======================  ===============================  ===================================================================

A held write waits for its READ whatever the READ's status. Reserved opcodes meet nothing.

Superblock under relocation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A relocation entry routes every request to its superblock by the entry's state and copy pointer, and the remap entry
is not used while the entry exists. Directory hits still produce their DRAM command, and a write hit adds the flash
command shown.

=======================================  ============  ===============================================================
State, page p                            Read miss     Write
=======================================  ============  ===============================================================
QUEUED                                   READ old      PROGRAM old
COPYING, p < ptr                         READ new      PROGRAM_BOTH (new, old)
COPYING, p = ptr, COPY in flight         READ old      held until that COPY completes, then as the row that applies
COPYING, p = ptr, no COPY in flight      READ old      PROGRAM old, carried to new by the later COPY
COPYING, p > ptr                         READ old      PROGRAM old
COMMITTED, before acknowledgement        READ new      PROGRAM_BOTH (new, old)
RETIRING                                 READ new      PROGRAM new
entry freed                              READ new      PROGRAM new
=======================================  ============  ===============================================================

* A write to page p is held if the COPY of p left the flash port before the write's command would have and has not
  completed. If the write's command leaves first, it is a PROGRAM to ``old`` and the COPY carries its data.
  PROGRAM_BOTH starts with writes decided after the COPY completion is applied.
* A COPY completion advances the pointer for requests decided after it is applied. Reads of that page decided
  before go to ``old`` and later ones to ``new``, and both hold the same data.
* After an error completion the same page is copied again. A write that waited for the failed COPY is released, and
  it is held again if the new COPY left first.
* ERASE of ``old`` leaves only once no tracker entry and no fill entry reads ``old``. The flash controller executes it
  after every earlier command to ``old``.

Commit and acknowledgement
~~~~~~~~~~~~~~~~~~~~~~~~~~

The commit follows the completion of the COPY of page 2047 and takes two bubbles, one for the count word and one for
the remap write. It writes ``remap[sb] = new``, zeroes the count of ``sb``, and counts in RELOCATIONS. Routing does
not change at the commit, because every page is already below the pointer, and the very next request uses ``new``.
Reads of ``sb`` accepted before the bubbles are counted into the old count and lost with it. Reads accepted after the
bubbles count from 0.

The acknowledgement (a write to RELOC_COMMIT) moves the first COMMITTED entry in commit order, which is the one that a
read shows, to RETIRING. A write to ``sb`` decided before that is a PROGRAM_BOTH, and one decided after it is a
PROGRAM to ``new``. Between the rise of ``reg_req`` and the rise of ``reg_ack`` the order is free, and both outcomes
are correct.

Fill
~~~~

=============================================  =====================================  =====================================
Event                                          Request accepted before its bubbles    Request accepted after its bubbles
=============================================  =====================================  =====================================
allocation (victim way invalidated)            a hit on the victim way is served      the victim's old page misses
                                               from DRAM ahead of the later FILL
install (way written, FILL into the FIFO)      a write to the page cancels the fill,  hit on the new way, its DRAM command
                                               a read misses and reads flash          follows the FILL in the FIFO
=============================================  =====================================  =====================================

* A write to the page before the install cancels the fill. If the FILL_READ has not been issued to the flash output
  queue, it is never sent, and the entry frees once a directory operation of the entry that is under way has passed
  P3. Cancelled entries free one per cycle, the lowest index first. With no other cancelled entry to free, the entry
  is free at the latest from the fifth cycle after the write's P3 cycle, so a read whose P3 cycle comes five cycles
  after the write's can take it. Once issued it is sent, and the entry frees at its completion. If it has completed,
  the entry frees at the cancel. No FILL is sent, the victim way stays invalid, and the write goes to flash only.
* A read of the page while the fill entry exists never queues a second fill.
* Every fill ends exactly once, counted in FILLS_INSTALLED or in FILLS_CANCELLED.
* A superblock with a relocation entry gets no new fill. A fill queued before the relocation, or by the read that
  queues it, reads ``old``, and the erase waits for it.

Read counts
~~~~~~~~~~~

Every flash READ of a request increments its superblock's count by exactly one, saturating at 0xFFFF, however close
together the reads come. That holds for back-to-back reads of one superblock and for superblocks that share a count
word (same ``sb[11:4]`` and ``sb[1:0]``), because the lookup takes the word through the bypass from the updates in
flight and the write buffer. Each read compares its own new count with the thresholds, and reads that cross together
queue one relocation for the superblock and at most one fill for each page. COUNT_DATA returns the count including
every read accepted before its bubble.

Completions against requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A completion transferred at edge k releases its tracker entry at edge k+3. A write to that page decided after the
release is not held by it. A write decided before is held, and this completion releases it. That includes a write
whose P3 decision falls in the cycle of the release and which enters the queue at the same edge. COPY completions
release writes held at the pointer in the same way. An ERASE completion transferred at edge k frees its relocation
entry at edge k+3, so that requests from then on route by the remap entry alone, and a read whose P3 cycle starts at
edge k+7 or later can take that entry again. An ID is reused only after its completion, so within a run no late
completion can meet a new command.

Register access against traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A REMAP_DATA write takes effect in its bubbles. Requests to that superblock accepted before them use the old entry,
  and those accepted after use the new one. A REMAP_DATA read returns the entry as left by every earlier write and
  commit. For a superblock with a relocation entry the written value is used only once the entry has freed, and a
  commit overwrites it.
* COUNT_DATA reads in its bubble, as described under Read counts.
* CONTROL, the thresholds, SPARE_PUSH, RETIRED_POP, RELOC_COMMIT and the STATUS W1C bits take effect at one
  ``core_clk`` edge between the rise of ``reg_req`` and the rise of ``reg_ack``. The order against requests in that
  window is free.
* A W1C of STATUS.flash_error or STATUS.cpl_dropped at the edge at which the bit is set leaves the bit set: a set
  wins over the clear, so no event is lost. A STATUS read returns the bits as they stand before the edge of the
  access.

Resources and backpressure
~~~~~~~~~~~~~~~~~~~~~~~~~~

No command is ever dropped for lack of room. ``host_req_ready`` drops while the free tracker entries, hold-queue
entries or FIFO slots do not cover the requests in flight plus one, and while the flash output register is full with
``flash_cmd_ready`` low. While ``dram_cmd_ready`` is low the FIFO fills and the same rule holds back the host. While
``flash_cmd_ready`` is low, the 4-cycle latency does not apply.

Read counts pass through a write buffer of 12 count words, which the four count banks share. A flash read whose word
is not yet buffered takes a free entry, and a bank writes one buffered word back to its macro in every cycle in which
no request in P0 reads that bank. ``host_req_ready`` also drops while the free entries do not cover the reads and
commits in P0 to P3 and the request being accepted, plus one. At full rate that is six entries, so a bank that is read
in every cycle holds at most six words without a bubble, and each bubble beyond them writes back one word. Reads that
miss the directory, at full rate and in turn over N count words of one bank (superblocks with the same ``sb[1:0]`` and
different ``sb[11:4]``), are accepted in steady state at the rates below, which is N reads in 2N - 6 cycles from seven
words on.

===========  =========================
Count words  Accepted per 1,000 cycles
===========  =========================
1 to 6       1,000
7            875
8            800
9            750
10           714
===========  =========================

Resets against transfers
~~~~~~~~~~~~~~~~~~~~~~~~

=============  ==============================================  ==================================================
Reset          Lost                                            Counted
=============  ==============================================  ==================================================
core           requests in flight and held, the command in     nothing, because the statistics are cleared
               the flash output register, all tracker,
               relocation and fill entries, the spare and
               retired FIFOs, the DRAM FIFO and its output
               register
mem            every DRAM command not transferred before the   each lost command once in DRAM_DROPPED, and
               assertion, including those of hits decided in   STATUS.dram_lost set
               P2 to P4 when the core side sees the reset
register       the response of an access in progress           nothing
=============  ==============================================  ==================================================

Core reset:

* From the assertion ``host_req_ready``, ``flash_cmd_valid``, ``flash_cpl_ready`` and ``dram_cmd_valid`` are low, so
  no transfer happens at any edge at which the reset is asserted. A flash command that was valid and not taken is
  withdrawn.
* In the first cycle after the release ``host_req_ready``, ``flash_cmd_valid``, ``flash_cpl_ready`` and
  ``dram_cmd_valid`` are low. ``flash_cpl_ready`` rises when init is done, and completions then count in
  CPL_BEFORE_RUN until the run bit is set. ``host_req_ready`` rises once init is done and run is set. The first DRAM
  command carries sequence number 0.
* ``flash_cmd_data`` may take a new value at the first ``core_clk`` edge after the assertion, because the command
  next in line can still be loaded there and is then lost. It does not change at the assertion itself, and from the
  second edge it holds through the reset and after the release until ``flash_cmd_valid`` rises.

Mem reset:

* From the assertion ``dram_cmd_valid`` is low. The host, flash and register ports carry on.
* The PROGRAM of a write hit whose DRAM WRITE is lost is still sent. A read hit whose DRAM READ is lost gets no data
  from the block, which STATUS.dram_lost reports.
* In the first cycle after the release ``dram_cmd_valid`` is low. It stays low until the mem blackout has ended and a
  command is written, and that command carries sequence number 0.
* ``dram_cmd_data`` may take a new value at the first ``mem_clk`` edge after ``mem_rst_n`` or ``core_rst_n`` is
  asserted (with overlapping resets, after the first of them), because a word already read from the FIFO can still be
  loaded there. It does not change at the assertion itself, and from the second edge it holds through the reset and
  after the release until ``dram_cmd_valid`` rises.

Register reset:

* From the assertion ``reg_ack`` is low. An access that the core side had taken is performed and its response is
  lost. Otherwise the access is not performed.
* ``reg_req`` is sampled through the reset. After the release an access starts on a rise of ``reg_req`` that follows
  a cycle in which it was low. A request raised in the first cycle after the release is served, and one held high
  through the reset is served only after it has dropped and risen again.

Reset lengths and their combinations are given in the Aveiro-TSU specification, section Resets.

Mem blackout
~~~~~~~~~~~~

The mem blackout starts when the core side sees the mem reset, two or three ``core_clk`` edges after ``mem_rst_n``
falls, and ends at most 272 ``core_clk`` cycles after ``mem_rst_n`` rises. STATUS.mem_blackout is 1 meanwhile.

* Every lookup counts as a miss, so reads go to flash and writes produce flash commands only.
* No fill is allocated or installed. A fill in flight when the blackout starts is cancelled, even if its FILL_READ
  completes after the blackout has ended. A FILL_READ already issued to the flash output queue still leaves, also
  during the blackout.
* ``host_req_ready`` stays high, and the latency rule holds.
* When the blackout ends the whole directory is invalid, and hits return as new fills install.
