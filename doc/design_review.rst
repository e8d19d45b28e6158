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
   * - RF-2
     - Release 1.2 added STATUS bit 4, cpl_dropped, as a metal-only change on the routed block of release 1.1.
     - feature
     - The released 1.2 function goes into the RTL of the next all-layer build: ``tsu_regs`` sets the bit with
       every completion that UNKNOWN_CPL counts, and a W1C clears it, as the release 1.2 change did.
     - ``test=completions`` of the locked testbench (every kind of drop, W1C, set and clear at one edge, resets)
   * - RF-3
     - ``core_reset_seen_n`` and the synchronized register reset assert asynchronously, and the port took them as
       data in several flops at one edge. A core reset just before a ``reg_clk`` edge can leave PORT_ACK with
       ``ack_q`` low, so the port hangs, or raise the request level with the port still idle, so a write is
       acknowledged and lost. A register reset seen by ``reset_last`` and not by ``stale_request`` lets a request
       held through it be served again, and a SPARE_PUSH enters the spare FIFO twice.
     - serious
     - Decisions take both resets from two more ``reg_clk`` flops, and the first register reset cycle and the
       request level in it come from registered copies. The port then sees a core reset two edges late, and the
       core side takes no request after a core reset until the port has seen the reset and its release (RF-4
       for the acknowledge in those two edges).
     - ``test=core_reset`` (port retry sweep). The race itself shows neither in a zero-delay simulation nor in
       the crossing check, which does not judge reset-domain crossings.
   * - RF-4
     - The first repair of RF-3 held ``reg_ack`` low from the assertion of a core reset by a stretched copy of
       the reset and withdrew an acknowledge raised in the two edges before the port saw the reset. A reset
       asserted 5 ns after the host had sampled ``reg_ack`` dropped it with ``reg_req`` still high, against the
       4-phase handshake. A reset asserted 2 to 18 ns after the edge that raised ``reg_ack`` made a pulse that
       the host never sampled, and the access, which the core side had performed and the reset undone, was not
       performed again (SPARE_PUSH read 0 where the retried push should read 1).
     - serious
     - The port decides at the edge at which it sees the core reset. An acknowledge raised before that edge
       stands until ``reg_req`` falls, and an access not acknowledged by then is retried after the release. A
       core reset no longer gates ``reg_ack``, and the core side's read data register has no reset, so a read
       acknowledged in those edges returns the word it read.
     - ``test=core_reset``: a core reset within one ``reg_clk`` cycle after ``reg_ack`` rises and one after the
       host has sampled it, with ``reg_req`` still high, and a bench check that ``reg_ack`` never falls while
       ``reg_req`` is high outside a register reset.

Review of the register clock gates
----------------------------------

Release 1.3 adds clock gates below the root gates (Clock gating, Register gates). A first version put them into the
RTL by hand, and its plan was reviewed (CG-1 to CG-10). That version missed the mutant bar with the locked
testbench, 24 of 30 caught against 26, because every edited expression moves the draw and the new clock pins gave
survivors that only internal pins show. The gates were then moved into synthesis, which leaves the RTL as released,
and the changed plan was reviewed again (CG2-1 to CG2-8). The findings of both rounds:

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CG-1
     - The remap and directory pending-word gates drive 142 and 136 flops, 94 fF at SS with their wire, above the
       92 fF limit of every ICG, and ICGx5 then takes 105 ps.
     - high
     - A group of more than 40 flops is cut by location into groups of at most 25 on BUFx16f buffers below its gate.
     - sign-off slew and capacitance checks; ``scripts/clock_tree_check``
   * - CG-2
     - Gate delays alone use up the skew budget when a gate sits one stage below the registers beside it.
     - medium
     - The gate stands where a leaf buffer would (CG2-1), and the leaf balance pads early gated leaves.
     - ``scripts/clock_tree_check`` (insertion and skew per domain)
   * - CG-3
     - The load model used RVT pin capacitance and no wire, so a spread 74-flop group reads 60 fF, not 46 fF.
     - low
     - The tree stage sizes each gate from its group, ICGx3 up to 16 flops and ICGx5 above, with the 40-flop cut.
     - sign-off clock slew at TT
   * - CG-4
     - Pending-word enables named only commits and register writes, so init writes could be missed.
     - high
     - No longer applies: synthesis takes each enable from the RTL's own load condition. In the RTL version the init
       writes went straight to the macros and the finding did not hold there either.
     - sign-off equivalence; gate-level testbench
   * - CG-5
     - The count buffer enable named only count updates, not commit zeroing or COUNT_DATA writes.
     - medium
     - As CG-4. Commit zeroing uses the same buffer write, and COUNT_DATA is read-only.
     - sign-off equivalence; gate-level testbench
   * - CG-6
     - Cutting full-load power raises the idle ratio, so an idle figure above about 11.6% of full load fails.
     - medium
     - Idle and full load are measured on the same 1.3 run, with the leakage figure corrected first
       (runs/power_baseline.rst).
     - ``scripts/power_ratio``
   * - CG-7
     - The synchronized reset in an enable asserts asynchronously and can cut the enable inside the ICG's setup
       window.
     - low
     - Stays, as CG2-5.
     - none needed
   * - CG-8
     - The enable-path text named the wrong branch and left out the removed hold mux.
     - low
     - The plan now says which enables cross branches and how far ahead of its registers a gate sees the edge.
     - sign-off timing (clock gating checks)
   * - CG-9
     - The Units table and the gate table disagreed on the flash output queue.
     - low
     - The Units table names the six-entry queue.
     - none needed
   * - CG-10
     - Sizes were not restated for the gated netlist.
     - low
     - The plan gives the 1.3 cell count, cell area and utilization in the same outline.
     - ``make check_floorplan``
   * - CG2-1
     - Moving a gate up one level for itself and one for its tree puts all 39 tracker gates on the tracker root net,
       86 fF at SS before wire against the 92 fF limit, 143 ps through the root gate.
     - high
     - The tree is built over the registers alone, each gate then takes the place of the leaf buffer that held most
       of its registers, and no tree net takes more than twelve gates.
     - ``scripts/clock_tree_check``; sign-off slew and capacitance
   * - CG2-2
     - One tie-low cell drives the test enable of the 181 register gates and of both clock controllers' capture
       gates, so moving the net would open the capture gates in shift.
     - medium
     - The scan swap moves only the SE pins of cells named ``register_gate_<n>``, pin by pin.
     - ``scripts/scan_shift``, ``make capture_sim``, ``make occ_sim``
   * - CG2-3
     - Nothing yet showed that equivalence covers the enables, since Yosys has no function for the kit's ICG.
     - medium
     - Sign-off proves the gated netlist against the RTL with its own model of the ICG, and the gate-level testbench
       runs the gated netlist.
     - sign-off ``equiv`` and ``gatesim``
   * - CG2-4
     - As CG-6.
     - medium
     - As CG-6.
     - ``scripts/power_ratio``
   * - CG2-5
     - On 56 engine gates the asynchronously asserted core reset closes the enable, so the edge at which a reset
       starts can reach 1,088 flops as a short pulse.
     - low
     - Their entries are invalid from that edge on and are loaded again before use. A RELOC_COMMIT read shows such
       fields only with bit 31 clear, which has no meaning at the interface.
     - none needed
   * - CG2-6
     - Gates with a buffer level below them see the edge a gate and a buffer ahead of their registers, not one gate.
     - low
     - The plan says so, and the enables are timed as clock gating checks.
     - sign-off timing
   * - CG2-7
     - Cell count, area, utilization and scan counts are not restated.
     - low
     - The plan gives 36,075 cells, 5,975 um2, 49.0% and 8,365 scan flops.
     - ``make check_floorplan``, ``make scan_report``
   * - CG2-8
     - The gate table left out the engine branch's single registers, the Units table disagreed with the netlist,
       the clock slew limit was not stated and the Resets section still said that every gated flop sees the reset.
     - low
     - All four are corrected in the plan.
     - none needed
