Aveiro-TSU design review
========================

The plan was reviewed before design work by readers who had only the requirements and the plan, and who reported
only faults that they could show with a concrete case. A second review of the plan followed, and the ordering protocol
was then checked in two Murphi models and reviewed again against the specification. Every finding is listed below
with the fix that the plan now carries, or the reason why there is none. A serious finding names the testbench run
(``test=NAME``) or the run that covers it. ``make model`` stands for the model runs and their counterexample
replays.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - OP-1
     - A read miss of page P writes its tracker entry at P3. A write to P accepted one or two cycles later compares
       the tracker before that, finds nothing, and its PROGRAM overtakes the READ. Three back-to-back reads that
       cross the disturb threshold likewise allocate three relocation entries for one superblock.
     - serious
     - P0 also compares against the requests in P1 to P3 that may allocate, and P3 checks every allocation again
       against the live tables.
     - ``test=hazard`` (distances 1 to 3, three reads crossing together), ``make model``
   * - OP-2
     - A write to P looks up the directory in the cycle before P's install, sees a miss and programs flash only. DRAM
       then holds stale data for P, and a read in flight can queue a second fill of P.
     - serious
     - The fill entry stays until the install has passed P3, and requests in P1 to P3 whose page matches are hits on
       the installed way.
     - ``test=fill_race`` (all three cycles around the install), ``make model``
   * - OP-3
     - With COPY of pages 10 and 11 in flight and only the entry in the completion, page 11 finishing first marks
       page 10 done, and reads of page 10 go to an unprogrammed page.
     - serious
     - One COPY in flight per relocation entry.
     - ``test=completions`` (out-of-order flash model), ``test=relocation``
   * - OP-4
     - A fill of a page of old, queued just before the commit, is still outstanding when the last tracked read
       completes. The erase overtakes its FILL_READ, and the fill installs erased data.
     - moderate
     - The erase also waits for fill entries that read old.
     - ``test=relocation``, ``make model``
   * - OP-5
     - A write held behind an outstanding read stops every DRAM hit behind it for the whole flash read time.
     - moderate
     - Hold queue. Later requests to a held page join it, other traffic passes.
     - ``test=hazard`` (throughput with a held write)
   * - LE-1
     - Every reset rewrote the remap table to identity. After a commit and reuse of old as a spare, a reset maps
       the relocated superblock onto another superblock's data.
     - serious
     - Only a core reset initializes the tables, and ``host_req_ready`` waits for the run bit that firmware sets
       after reloading the remap entries and spares. A mem reset leaves the remap alone.
     - ``test=core_reset`` (relocation, reset, reload, read), ``test=mem_reset``
   * - LE-2
     - A completion for tracker entry 5 issued before a core reset releases the new entry 5, and a write held on it
       overtakes its read.
     - serious
     - Firmware sets run only with the flash controller drained. Completions before run are dropped and counted.
     - ``test=core_reset``, ``test=completions``, ``make model``
   * - LE-3
     - A mem reset alone loses DRAM commands already accepted: hits resolved before the core side sees the reset go
       into an emptied FIFO or read lost DRAM.
     - serious
     - The loss is specified. Such commands are dropped and counted with a sticky status bit, the directory is
       invalidated and reads go to flash.
     - ``test=mem_reset`` (hits in P2 to P4 and in the FIFO)
   * - LE-4
     - With root gates closed, the tracker and relocation flops see no clock edge during reset and keep random valid
       bits.
     - serious
     - Every root gate is forced open while its domain's reset is asserted. The minimum reset length counts gated
       edges.
     - ``test=all_resets`` on the netlist, the four-state reset simulation
   * - LE-5
     - The cell ceiling is twice the estimate, and skew and insertion have no limit of their own.
     - moderate
     - None. Synthesis settings alone move the count by half. The project's cell count is checked at each synthesis,
       and its own script measures skew and insertion against 80 ps and 350 ps.
     - cell count script, skew and insertion script
   * - BU-1
     - Controller mux, root gate and an LVT tree give 405 to 425 ps of core insertion at SS against 350 ps.
     - serious
     - Budget of 50 ps controller, 50 ps root gate and 250 ps tree. SLVT on the clock path, controller at the clock
       pin, pin off the macros.
     - clock-tree trial on the first floorplan
   * - BU-2
     - A one-in-eight engine share cuts acceptance to 875 per 1,000 cycles for over 16,000 cycles of a relocation.
     - serious
     - Engine commands use free flash slots, a slot is forced only after 64 cycles without one, and the bubbles total
       at most 20 per 1,000 cycles.
     - ``test=workload`` with a relocation in its window
   * - BU-3
     - The tracker compare misses reads allocated by the two requests ahead (OP-1, found separately).
     - serious
     - As OP-1.
     - ``test=hazard``, ``make model``
   * - BU-4
     - A remap read-modify-write during the lookup plus an engine slot at P3 gives 7 cycles of latency.
     - moderate
     - Bubbles are scheduled at the port a cycle ahead, and resources are reserved before acceptance.
     - ``test=workload`` latency figure with fills and commits
   * - BU-5
     - Host pins at mid-west fall on the remap pair, which covers y = 41 to 125 um of the west edge.
     - moderate
     - A 25 um column along the west edge for the host pins and P0, with the remap pair east of it.
     - floorplan and pin check, placement run

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A write below the copy pointer goes to the new superblock only. A core reset before firmware has recorded
       the commit makes firmware reload the old mapping, and the write is lost. Erasing old at the commit loses
       everything if the reset comes before firmware records new.
     - serious
     - PROGRAM_BOTH below the pointer and after the commit. Old is erased only after firmware acknowledges the
       commit through RELOC_COMMIT.
     - ``test=core_reset``, ``make model``
   * - SR-2
     - A write to page A waits in the hold queue with its directory result. Meanwhile A's way is given to page B by
       a fill. The write re-enters P3 with the old hit and writes A's data into B's DRAM slot.
     - serious
     - Released requests re-enter at P0 and look up again. The entry stays visible to page compares until the
       request passes P3 without a hazard.
     - ``test=fill_race``, ``make model``
   * - SR-3
     - Released requests wait for a free P3 slot, which never comes under steady traffic. With the queue full a
       held request stalls P3, and the released entries can never re-enter.
     - serious
     - Each release takes a scheduled port bubble. ``host_req_ready`` drops while the free entries do not cover the
       requests in flight plus one. The queue has 8 entries.
     - ``test=hazard``, ``make model``
   * - SR-4
     - A fill completes during a long mem reset and installs its way while its DRAM FILL is dropped. After the reset
       the page hits a slot that DRAM never received.
     - serious
     - Mem blackout: from the core side seeing the reset until it has seen the release, the FIFO write side is ready
       and the directory is invalidated, every lookup misses and no fill is allocated or installed.
     - ``test=mem_reset``, ``make model``
   * - SR-5
     - The first launch pulse follows the synchronized fall of ``scan_en`` with no timed path, so a late ``scan_en``
       at some flops meets the pulse.
     - serious
     - Each clock controller waits 16 fast cycles after the synchronized fall of ``scan_en`` before it opens the
       gate, and the capture-mode constraints bound ``scan_en`` below that delay.
     - clock-controller simulation (``scripts/occ_sim``), capture-mode timing

Protocol models and review of the specification
-----------------------------------------------

PR-1 to PR-6 are counterexamples from the models, replayed by ``make model`` with the rule switched off. PR-7 was
found by working the register sequence by hand and is not in the models.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - Two writes to page A leave back to back as PROGRAM D1 and PROGRAM D2. Nothing holds the second, and the
       flash contract let the controller execute them in either order, so a later read returned D1.
     - serious
     - The flash controller contract now also keeps writes of one physical page in issue order. The testbench's
       flash model obeys it.
     - ``test=completions``, ``make model``
   * - PR-2
     - A READ of page A at old is outstanding when the COPY of A completes. A write to A becomes PROGRAM_BOTH(new,
       old). The tracker compare at new only does not hold it, the PROGRAM_BOTH executes first and the READ returns
       the new data.
     - serious
     - A write holds behind an outstanding READ of its page at any location it programs.
     - ``test=hazard``, ``make model``
   * - PR-3
     - A write to A reaches P3 in the cycle in which the completion of the READ it waits for is accepted. The entry
       records that tracker entry, the release event has passed, and A stays blocked with everything behind it.
     - serious
     - A completion in the cycle in which the entry is written, or one that has arrived since P2, marks the entry
       ready at once.
     - ``test=hazard`` (completion swept over the write's P3 cycle), ``make model``
   * - PR-4
     - A read of A held behind a write of A is released while every tracker entry is busy. It re-enters P0 and
       reaches P3 with no entry to allocate.
     - serious
     - A release is scheduled only while free tracker entries and FIFO slots cover the requests in flight plus the
       released one.
     - ``test=hazard``, ``make model``
   * - PR-5
     - A write to A looks up a hit on A's way. A read miss of B then allocates that way as its fill victim, and the
       fill of B completes and installs two cycles later. The write still carries its hit and writes A's data into
       B's slot.
     - serious
     - The victim invalidation takes a bubble like the install, and requests in P1 to P3 that hit the victim way
       become misses.
     - ``test=fill_race``, ``test=workload``, ``make model``
   * - PR-6
     - A write to page A is in P2 when the engine issues the COPY of A in a free slot. Its relocation result from P2
       says "above the pointer, program old", so its PROGRAM reaches old after the COPY. After the commit A reads
       the old data from new.
     - serious
     - The copy pointer and the copy-in-flight flag are compared at P3 against the live entry.
     - ``test=relocation``, ``make model``
   * - PR-7
     - Relocations of superblocks X and Y run together, Y allocated first. X commits, and firmware reads
       RELOC_COMMIT (X) and records X. Y commits before firmware writes the acknowledgement. If "oldest" means the
       oldest entry, the write acknowledges Y, whose mapping firmware never recorded. Y's old superblock is erased,
       and after a core reset firmware reloads an erased superblock for Y.
     - serious
     - RELOC_COMMIT shows committed entries in commit order, from a queue kept by the relocation engine. The entry
       shown stays at the head until it is acknowledged, so the acknowledgement always acts on the entry that
       firmware read. Two relocations that commit in the reverse of their allocation order are not yet a directed
       test.
     - ``test=relocation`` (two relocations at once)

Changes after the RTL freeze
----------------------------

The RTL was frozen at commit ``8b47c25``. A later change needs a failing test as its reason, and each is listed
here with the crossing it touches.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Finding
     - Severity
     - Fix
     - Test
   * - RF-1
     - A register write is raised just before a core reset of 16 cycles. The core side leaves reset while
       ``core_reset_seen_n``, which releases two ``reg_clk`` edges later, still holds the port. The port takes the
       request in idle, the core side performs it, the port then sees the reset, withdraws the request and raises
       it again, so the access is performed twice. Only SPARE_PUSH shows it (two spare entries for one write),
       since the other writes leave the same state when repeated.
     - serious
     - The port takes a new request in idle only while ``core_reset_seen_n`` is high. A request that meets the
       reset after it was taken still follows the retry path. The crossing is unchanged otherwise: the request
       level, the busy and done levels and the held fields cross as before.
     - ``test=core_reset`` (register accesses swept across, into and just after core resets of 16 and 400
       cycles), which fails on the frozen RTL
