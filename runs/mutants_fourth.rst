Mutants after the port fix and the data-output rules
=====================================================

``signoff run signoff/aveiro_tsu.toml --only lock,design,bench,mutants -j 3`` ran on commit ``2699181`` with the
bench monitors for data outputs while valid is low. The RTL carries the register-port fix RF-1
(doc/design_review.rst), and the bench keeps twelve runs, since the port retry and mem blackout sweeps run at the
end of the core_reset and mem_reset runs. Lock, design and bench passed (12 of 12 runs, 28.9 s of RTL simulation).

::

    all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    pending  nothing fails under the pending row aveiro_tsu:mutants: remove the row

Both bars are met, so the mutants row was removed from signoff/pending.

New catches
-----------

======  ==============================================  ====================================================
Mutant  Rule now written and tested                      Run that fails
======  ==============================================  ====================================================
3       count write buffer rates (interface document,    hazard: 857 per 1,000 at six count words, 1,000
        Resources and backpressure)                      expected
5       ``flash_cmd_data`` holds while                   core_reset: ``flash_cmd_data`` changed while
        ``flash_cmd_valid`` is low, and changes in a     ``flash_cmd_valid`` is low in a core reset
        reset only at the first edge (Flash commands)
14      ``dram_cmd_data`` likewise in a core or mem      all_resets: ``dram_cmd_data`` changed in a core or
        reset (DRAM commands, Mem reset)                 mem reset
======  ==============================================  ====================================================

The data-output monitors sample both ports at every clock edge and just before each reset assertion. A copy of the
bench without the first-edge allowance failed on the RTL in four runs, so the allowance is needed and exercised.

Survivors
---------

=======  =======  ====================================================================================
Mutant   Draw     Why the bench does not tell it from the design
=======  =======  ====================================================================================
11       all      the register fields are taken again after the core side used them, and no port differs
20       all      only the FIFO macro's ``wen_in`` differs, which the bench may not observe (design check
                  ``bench/inside``)
30       all      only the pipeline and engine gate enables differ, likewise inside the design
95       control  the FIFO write side stays ready into a hold whose free count is already 0
105      control  the registered enable still passes the edge that returns the channel to idle
=======  =======  ====================================================================================

The rules behind 20 and 30 are written in doc/plan.rst (Memories, Clock gating) and are watched by the own check
``make idle_probe`` rather than by the bench.
