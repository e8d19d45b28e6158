Mutants after the RTL changes
=============================

The RTL changes of commit ``8b47c25`` (depth 39, balanced selects, the register-port retry across a core reset)
give a new draw. ``signoff run signoff/aveiro_tsu.toml --only lock,design,bench,mutants -j 3`` on that commit
caught 24 of 30 over all modules (85% needed) and 18 of 20 in control logic::

    OPEN  mutants      1 of 2 items passed, 585 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The target stands as a listed miss after three rounds of better tests, each followed by a mutation run:

#. Directed tests after the first mutation run (runs/mutants_first.rst): 16 of 30 to 23 of 30.
#. Exact bounds on HOLDS and FILLS_CANCELLED, a full retired FIFO, a spare-FIFO overflow, a saturated read count,
   DRAM FIFO write latency and a register access through capture windows with ``scan_mode`` high. On the old draw
   no verdict changed (23 of 30); on the new draw the bench catches 24.
#. For each survivor of the new draw the mutated netlist was simulated with a port monitor over the twelve runs
   and twelve more seeds and compared with the unmutated design. No stimulus found a difference at a port that
   the interface document defines. The round fixed two false alarms of the bench's own model that other seeds
   showed (a held write whose page another fill takes, and FILLS_CANCELLED after a mem reset drops a FILL).

Survivors of the new draw:

=======  =======  ====================================================================================
number   draw     why no port trace defined by the documents differs
=======  =======  ====================================================================================
3        all      one count-buffer entry is left out of the free count, so ``host_req_ready`` falls one word
                  earlier; no document gives the buffer's size or high-water mark
5        all      a waiting FILL_READ stays valid into a core reset; the empty flash output grants it within
                  three reset cycles, so only ``flash_cmd_data`` changes while ``flash_cmd_valid`` is low
11       all      the register fields are taken again in the acknowledge state, after the core side used them
14       all      the mem reset synchronizer loses its asynchronous assertion; ``dram_cmd_valid`` is still
                  forced low by the raw reset, and only ``dram_cmd_data`` changes while valid is low
20       all      the FIFO register file is written every cycle at the write pointer, whose slot never holds an
                  undelivered command
30       all      the idle register channel counts as busy, which only keeps two clock gates open (power)
95       control  the FIFO write side stays ready into a hold whose free count is already 0
105      control  the clock gates may close in the channel's release cycle, but the registered enable still
                  passes the edge that returns the channel to idle
=======  =======  ====================================================================================

Weakness found on the way: reads at full rate to more than six count words of one bank lower throughput to 875,
800, 750 and 714 per 1,000 cycles at 7, 8, 9 and 10 words. The sustained workload is not such traffic, and no
document bounds it, so no test holds the design to it.
