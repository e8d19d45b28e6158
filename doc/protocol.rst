Ordering protocol
-----------------

The block orders every request against the flash controller, the DRAM FIFO, the relocation engine and the fill
engine. It relies on the flash controller for part of that order and enforces the rest with the tracker, the
relocation table, the fill table and the hold queue. We checked the protocol in two Murphi models before the RTL of
``tsu_hazard``, ``tsu_reloc`` and ``tsu_fill`` was written. The rules below are the result, and the RTL and the
testbench follow them.

Flash controller contract
~~~~~~~~~~~~~~~~~~~~~~~~~

Commands may execute in any order, except:

* a read of a page (READ, COPY source, FILL_READ) never executes ahead of an earlier write of the same physical page
  (PROGRAM, either location of PROGRAM_BOTH, COPY destination),
* a write of a page never executes ahead of an earlier write of the same physical page,
* an ERASE executes after every earlier command to its superblock.

Programs may execute ahead of earlier reads. PROGRAM_BOTH writes both locations atomically. Completions return in any
order. The second rule was missing from the first contract. The block sends two writes to one page back to back
without holding either, so only the flash controller can keep them in order.

Rules of the block
~~~~~~~~~~~~~~~~~~

Hold queue:

* A write is held while a tracker entry holds an outstanding READ of its page at any location it programs (both
  locations for PROGRAM_BOTH).
* A write to the copy pointer's page is held while that COPY is in flight. The pointer and the copy-in-flight flag are
  compared at P3 against the live entry, because a COPY may issue while the write sits in P2.
* A request whose page matches a hold-queue entry, or a request ahead of it that is going to the queue, joins behind.
* Each entry records the completion it waits for. A completion accepted in the cycle in which the entry is written,
  or one that arrived while the request moved from P2 to P3, marks the entry ready at once.
* Ready entries are released oldest first, each through a scheduled bubble in which the request re-enters P0 and
  looks up every table again. The entry stays visible to page compares until the request passes P3 without a hazard.
* A release is scheduled only while the free tracker entries and FIFO slots cover the requests in flight plus the
  released one, the same condition as for ``host_req_ready``.
* ``host_req_ready`` drops while the free hold-queue entries do not cover the requests in flight plus one, so the
  pipeline never stalls for the queue.

Pipeline bypasses. The directory and remap results are read at P1 and can be up to three cycles old at P3. Every
table write therefore takes a scheduled bubble, and in that cycle the requests in P1 to P3 are corrected:

* commit: they take the new physical superblock,
* fill install: a request to the installed page becomes a hit on the installed way,
* victim invalidation at fill allocation: a request that hit the victim way becomes a miss.

The third bypass is new. Without it a write that hit page A kept its hit after A's way had been given to a fill of
page B, and wrote A's data into B's slot once B had been installed.

Relocation:

* Below the pointer, and from the commit until firmware acknowledges RELOC_COMMIT, writes go out as
  PROGRAM_BOTH(new, old).
* Old is erased only after the acknowledgement, and only once no tracker entry and no fill entry reads it.
* After a core reset firmware reloads the mapping it has recorded and sets run only when the flash controller has
  no command outstanding. Completions before run are dropped.

Mem reset. From the moment the core side sees ``mem_rst_n`` until it has seen the release, the FIFO write side is
ready and the directory has been invalidated, every lookup is a miss, no fill is allocated or installed, and fill
reads that complete are cancelled.

Models
~~~~~~

Both models are in ``formal/``. They are sized so that requests collide: two pages of one superblock in one directory
set with one way, the mapped physical superblock and one spare, two tracker entries, one relocation entry and one fill
entry. Writes carry a data value (1 and 2 in turn, 3 for erased or lost data), and the models check:

* data: every flash READ, FILL_READ and DRAM READ returns the last write to its page, and a valid directory way never
  points at a DRAM slot that lacks its page's last write,
* order: no request issues while an older request to its page is pending,
* ownership: every physical superblock has exactly one owner (remap, relocation entry, spare or retired pool), firmware's
  mapping is never a spare or erased, and a relocation never targets the mapped superblock,
* messages: a completion that its entry's state does not expect is an error once run is set,
* deadlock: rumur's stuttering check, and a liveness property that every table can still drain from every state.
  The pipeline model also bounds the cycles in which a ready hold-queue entry loses its slot to the host.

``tsu_messages.m`` works at message level. One rule is one event: a host request decided at once, a hold release, an
engine step, a flash execution chosen by the contract, a completion delivered in any order, a DRAM command, a firmware
step, or a reset phase. It has two hold-queue entries, a flash controller queue of two commands, one completion in
flight and a one-entry DRAM FIFO.

``tsu_pipeline.m`` is cycle by cycle. One rule is one ``core_clk`` cycle, with the host request, a completion and the
threshold crossings as inputs. P0 to P3 hold their requests, lookups are sampled into P1, and the hazard checks,
allocations and command issue happen at P3 against the tables before the edge. It has three hold-queue entries, the
smallest number with which the ready rule still lets two requests into the pipeline behind an empty queue.

What the models found
~~~~~~~~~~~~~~~~~~~~~

Every rule above has a switch in its model. ``make model`` turns each off in turn and requires its counterexample to
come back, so each rule is shown to be needed at this size. The cases are written up for the testbench in the
document Model counterexamples as testbench cases, kept with the models.

===============================  ===========================================================================  =====
Switch                           Counterexample with the rule off                                             Found
===============================  ===========================================================================  =====
``PROGRAM_BOTH_RULE``            write below the pointer goes to new only, core reset, firmware reloads old,  plan
                                 the read returns old data
``COMMIT_ACK_RULE``              old is erased while firmware still records it                                plan
``DRAIN_BEFORE_RUN_RULE``        completion from before a core reset frees the new tracker entry with its ID  plan
``MEM_BLACKOUT_RULE``            fill installs during a long mem reset, its DRAM FILL is dropped              plan
``ERASE_WAITS_FILL_RULE``        FILL_READ queued before the relocation executes after the erase              plan
``REENTER_AT_P0_RULE``           released write reuses its first lookup and misses an install                 plan
``RELEASE_BUBBLE_RULE``          releases wait for an idle host cycle, which never comes with a full queue    plan
``READY_COVERS_HOLD_RULE``       request stalls P3 on a full queue, released entries cannot re-enter          plan
``INSTALL_BYPASS_RULE``          write in flight misses the install and leaves DRAM stale                     plan
``COMMIT_BYPASS_RULE``           write in flight programs old only after the commit                           plan
``PROGRAM_ORDER_RULE``           two programs of one page execute in reverse order                            model
``HOLD_ANY_LOCATION_RULE``       PROGRAM_BOTH passes a READ of the old location                               model
``SAME_CYCLE_RELEASE_RULE``      hold entry waits for a completion that arrived in the same cycle             model
``RELEASE_COVERED_RULE``         released read reaches P3 with no free tracker entry                          model
``INVALIDATE_BYPASS_RULE``       write keeps a hit on a way that a fill has taken                             model
``ROUTE_AT_P3_RULE``             write decided at P2 misses the COPY of its page issued in that cycle         model
===============================  ===========================================================================  =====

"plan" marks a rule that the plan already held and the model confirms. "model" marks one that the models added or
made precise. What we had to decide for the models, beyond the rules:

* In the pipeline model a flash READ or FILL_READ executes as late as its completion and a COPY as early as its
  issue, because those are the worst cases for the hazards that they meet. The message model lets the flash
  controller pick any order that the contract allows.
* Hazard checks at P3 use the tables before the edge, and a completion in the same cycle acts at that edge.
* Every directory and remap write happens in its scheduled bubble, so no request samples the table in the cycle of
  the write.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The whole message model does not finish within minutes (over 40 million states after five minutes, and still
growing), so it runs in three parts, and the pipeline model in two:

======================  ==========================================================  ============  ============
Run                     Contents                                                    States        Time (s)
======================  ==========================================================  ============  ============
msg_relocation_reset    relocation with recycling, core reset, holds, no fill         666,408          12
msg_fill_mem_reset      fill, mem reset, core reset, holds, no relocation             789,394          17
msg_relocation_fill     relocation and fill, one relocation, no reset, no liveness  13,531,715         110
pipe_fill               fill and holds, no relocation, no liveness                   1,403,391          50
pipe_relocation         relocation and holds, no fill                                  721,864         142
======================  ==========================================================  ============  ============

Times are for the checking run at four threads on a shared machine, without the C compile (about 20 s per run), and
vary by some 15% with load. The 16 counterexample replays take under two minutes together, most of it compiling.
``make -C formal liveness`` adds the liveness check to pipe_fill (1,403,391 states, 232 s, passed).

Beyond the split, the models leave out:

* sizes: one superblock, one way, one relocation entry and one fill entry. Round-robin victims, two fills in one set
  and two relocations at once are not checked.
* the read counts: any flash read may cross either threshold, and the counter bypass and write buffer are not modelled.
* in the message model, pipeline timing. A request is decided in one step, so same-cycle races are only in the
  pipeline model.
* in the pipeline model, resets, firmware and the acknowledgement (the relocation retires as soon as old is unused),
  flash output backpressure and the forced engine slot, the DRAM FIFO and ``mem_clk`` (DRAM commands act at P4),
  register access bubbles, and error completions.
* mem reset during a relocation, which the part with mem reset does not contain. A mem reset touches only the FIFO
  and the directory, so it does not meet the relocation rules.
* reserved opcodes, parity, tag echo, statistics and the register port.
* the clock controllers and scan, which the clock-controller simulation covers.

Running the models
~~~~~~~~~~~~~~~~~~

``make model`` runs ``make -C formal``. It needs ``rumur`` (Debian package ``rumur``) and a C compiler, and writes to
``build/formal``. Each run is compiled with ``cc -O2 -mcx16`` and checked on four threads with a limit of five minutes.
A run fails on any error, on a time-out, or on a missing constant. A counterexample replay fails when its error does
not appear. The whole target takes about ten minutes. Rumur searches on several threads, so the trace that is
printed first can differ from run to run, while the verdicts do not.
