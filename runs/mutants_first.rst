First mutation run
==================

The first mutation run was the function step of the CI script on commit ``9068f67``
(``signoff run signoff/aveiro_tsu.toml --only lock,design,bench,mutants -j 8``). The bench passed all 11 runs, and
the mutation check failed::

    FAIL  mutants      1 of 2 items passed, 551 s
            fail all: 53.333 % (at least 85), 16 of 30 caught (1 others proved equivalent)

The control draw passed at its bar with 14 of 20 caught. The draw over all modules did not.

Before this run the check could not start at all. With no mutant on, the workload run failed on the RTL as the
mutation harness reads it (``REMAP_DATA of superblock 1234 reads 00000000 after reload``), while it passed in
Verilator on the source. Reading module by module through the same Yosys passes showed the difference in
``tsu_remap`` and ``tsu_read_count``: writes to a lane of a word through a variable part-select
(``word[index*16 +: 16] = value``). The lane updates of the remap, directory and count words now select each lane
with an explicit compare, and the harness's reading then passed the workload, relocation and random runs.

Survivors
---------

==========  =======  ==========================================================================================
number      draw     change
==========  =======  ==========================================================================================
0           all      ``tsu_hazard.sv:386`` bit 10 of the relocation's new superblock stuck at 1 (``map_new``)
2           all      ``tsu_read_count.sv:117`` free test of a count-buffer entry stuck at 0
4           all      ``tsu_fill.sv:218`` reset of ``command_valid_q`` lost
9           all      ``tsu_occ.sv:43`` capture enable of the mem clock controller stuck at 1
10          all      ``tsu_reloc.sv:231`` bit 0 of an entry state inverted in ``committed``
11          all      ``tsu_regs.sv:124`` port state bit stuck at 0 in the capture of ``held_address``
12          all      ``tsu_clock_mux.sv:16`` mode select of the core clock controller stuck at 0
14          all      ``tsu_reset_sync.sv:10`` mem reset synchronizer never reset
15          all      ``aveiro_tsu.sv:809`` fill command valid stuck at 1 in ``engine_waiting``
20          all      ``tsu_regfile_32x46.sv:13`` FIFO write enable stuck at 1
23          all      ``tsu_hazard.sv:698`` hold-queue insert stuck at 1 in ``queue_ready``
26          all      ``tsu_hazard.sv:248`` ``p1_request`` stuck at 0 in ``p1_host``
29          all      ``tsu_host_if.sv:358`` channel state bit inverted in ``unit_busy``
30          all      ``tsu_fill.sv`` a constant bit of the drain count inverted
90          control  ``tsu_read_count.sv:133`` count-buffer entry free stuck at 0
94          control  ``tsu_dram_fifo.sv:96`` ``!wr_hold`` stuck at 1 in ``wr_side_ready``
103         control  ``tsu_host_if.sv:358`` ``unit_busy`` stuck at 0
104         control  ``tsu_read_count.sv:181`` drain index compare inverted
105         control  ``tsu_read_tracker.sv:88`` tracker page written in every cycle
109         control  ``tsu_read_count.sv:80`` count-buffer word match stuck at 1
==========  =======  ==========================================================================================

What they show
--------------

* The bench runs with ``scan_mode`` low throughout, so nothing in the clock controllers' test paths is observed
  (9, 12). A capture-mode run with the clock-controller checks of ``scripts/occ_sim`` is needed in the bench.
* Survivor 105 rewrites the page of every tracker entry in every cycle. No run has a write that must be
  held behind a read while a later read to another page is allocated, so the page compare is not observed for
  older entries. This is a real gap in the write-after-read cases of ``test=hazard``.
* Survivors 2, 90, 104 and 109 sit in the count write buffer. No run reads a count word again while its update is
  still in the buffer with other entries pending, so the bypass and drain order are not observed.
* Survivors 15, 23, 29 and 103 change only clock-gate enables or wake-up conditions. They may change power alone,
  which the check counts as survivors unless a proof shows no output changes. They need a check of the gated
  domain's behaviour, such as a register access while the engines are idle.
* Survivors 4, 14 and 94 concern reset of the fill command, the mem reset synchronizer and the FIFO write side. The
  reset runs start from zero state in most cases and do not observe a stale command or pointer afterwards.

Nothing was changed in the design or in the draw to remove a survivor. The check stands as a listed miss in
tb/pending until the bench has the tests above.
