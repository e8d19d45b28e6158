Mutants after the count-buffer, clock-gate and FIFO-write rules
================================================================

Three survivors of the second draw (runs/mutants_second.rst) showed rules that no document gave. The interface
document now gives the count write buffer and its rates (section Resources and backpressure), and the specification
gives the cycle in which each root gate's enable falls (section Clock gating) and the rule that the DRAM FIFO writes
its register file only for a command that enters it (section Memories). The RTL and the draw are unchanged.

``signoff run signoff/aveiro_tsu.toml --only lock,design,bench,mutants -j 4`` on commit ``dba62e9`` with these
changes and the two new runs at the end of the bench list judged no mutant::

    FAIL  design       13 of 14 items passed, 11 s
            fail bench/runs: 14 runs (at most 12)
    FAIL  bench        19 of 20 items passed, 128 s
            fail run/test=port_retry,seed=14: BENCH FAIL spare push write with a core reset of 16 cycles 0 cycles
            after reg_req, reg_ack after the release: 010 reads 00000002, expected 00000001
    OPEN  mutants      0 of 1 items passed, 146 s
            error run: with no mutant on, run test=port_retry,seed=14 of aveiro_tsu_tb does not pass on the RTL as
            Yosys reads it

The mutation check needs every run to pass with no mutant on before it tries a mutant, so the figures of the second
run stand: 24 of 30 over all modules and 18 of 20 in control logic. The mutation check had already built the
mutated design and the bench by then, and that build was run by hand for the three mutants below.

Count buffer rates
------------------

The hazard run now ends with reads at full rate, in turn over one to ten count words of bank 2, with flash reads
answered after 4 cycles so that the tracker never holds the host back. After 200 cycles the accepted requests are
counted over 1,680 cycles, which hold whole periods of every pattern.

===========  =====================  =====================  ===============================
Count words  RTL (per 1,000)        Synthesized netlist    Mutant 3, mutation build
===========  =====================  =====================  ===============================
1 to 5       1,000                  1,000                  1,000
6            1,000                  1,000                  857, run fails
7            875                    875                    not reached
8            800                    800
9            750                    750
10           714                    714
===========  =====================  =====================  ===============================

The second record gave 999 up to six words. A steady-state window gives 1,000, and the interface document states
that figure. The netlist column comes from the sign-off's flattened synthesized netlist from one random start, with
the same stimulus.

Gate enables and FIFO writes
----------------------------

Mutants 20 and 30 show only at the FIFO macro's ``wen_in`` and at the root gates' ICG enables. The sign-off command
does not let the bench reach inside the design (design check ``bench/inside``), and the pins have a different name
in each build that runs the bench:

* RTL: ``dut.u_pipe_gate.u_icg.ENA`` and ``dut.u_dram_fifo.u_storage.u_macro.wen_in``.
* Mutation build, flattened by Yosys: ``dut.\u_pipe_gate.u_icg .ENA`` and
  ``dut.\u_dram_fifo.u_storage.u_macro .wen_in``.
* Gate-level simulation: the ICGs are written as expressions on numbered nets (``n_so50621`` for the pipeline gate in
  this synthesis), and the macro is ``dut.\u_u_dram_fifo.u_storage.u_macro``.

No define tells these builds apart, so no check of these pins is in the bench. The two rules were measured with a
copy of the bench that probes the pins by each build's names and is not kept:

* FIFO writes: write-enable edges of the macro's write clock against DRAM commands transferred, in every run without
  a mid-run reset.
* Idle window: at the end of the workload's idle window every root gate enable must be low.
* RTL only: each enable against its gate's condition in the cycle before.

==============================  =====================================  ===========================================
Build                           FIFO writes against DRAM commands      Gate enables
==============================  =====================================  ===========================================
RTL, 11 functional runs         equal in all 8 runs without a reset    all low in the idle window; each equals
                                (16,836 of 16,836 in the workload)     its condition one cycle before, except in
                                                                       the first cycle after a core reset
Synthesized netlist, 6 runs     equal in all 6                         all low in the idle window
Mutation build, no mutant       equal (workload, random)               all low in the idle window
Mutation build, mutant 20       37,593 for 16,836, run fails           all low in the idle window
Mutation build, mutant 30       equal                                  pipeline and engine gates open, run fails
==============================  =====================================  ===========================================

Under mutant 20 the macro is written at every edge of the pipeline's gated clock, so it writes more than twice per
command under traffic and nothing once that gate has closed.

Survivors
---------

Once the check runs again, at least 25 of 30 are expected over all modules. These survive:

=======  =======  ====================================================================================
number   draw     why the bench cannot tell it from the design
=======  =======  ====================================================================================
5        all      only ``flash_cmd_data`` changes while ``flash_cmd_valid`` is low, which the interface
                  document leaves open
11       all      the register fields are taken again after the core side used them, and no port differs
14       all      only ``dram_cmd_data`` changes while ``dram_cmd_valid`` is low
20       all      only the FIFO macro's ``wen_in`` differs, which the bench may not observe
30       all      only the pipeline and engine gate enables differ, which the bench may not observe
105      all      the registered enable still passes the edge that returns the channel to idle
95       control  the FIFO write side stays ready into a hold whose free count is already 0
=======  =======  ====================================================================================

Not run: the mutation check itself, the gate-level simulation of the sign-off command, and the final netlist, which
the working tree does not have.
