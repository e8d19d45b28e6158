Second full sign-off
====================

The clean clone of ``371e5ab`` was brought to ``4ed7f19``. Of the flow's inputs only the ECO stage had changed
(``flow/resize.tcl`` is back to its content in ``371e5ab``), so the content stamps reran the ECO stage, the final
views and the GDS, and kept every earlier database. ``make signoff`` then ran ``signoff run
signoff/aveiro_tsu.toml -j 8`` (1,210 s) and the own checks.

With the database written before extraction, the stream-out log has no ``Joining path`` warning (217 before),
and routing, DRC and LVS pass::

    PASS  lvs          7 of 7 items passed, 159 s
    PASS  routing      5 of 5 items passed, 639 s
    PASS  drc          3 of 3 items passed, 941 s
            note: the deck ran on 63 of the die's 315 windows; --seed draws others
    SIGNOFF FAIL aveiro_tsu (not signed off): 21 passed; failed: ir, slack, clocks, electrical, constrained,
    record; open: mutants

============================  ===========================  ===============================================
Check                         run signoff_first            run signoff_second
============================  ===========================  ===============================================
routing faults                23,293                       0
DRC (M2.S.2, M2.S.6, M3.S.6)  3, 214, 1,287                0
LVS shapes missing from GDS   214                          0
setup, func, SS               -6.5 ps, 1 endpoint          -6.5 ps, 1 endpoint
hold, func, SS                -0.5 ps, 1 endpoint          -0.5 ps, 1 endpoint
hold, shift, SS               -195 ps, 42 endpoints        -92 ps, 8 endpoints (synchronizer first stages)
output hold, shift, SS        -75 ps, 34 ports             -50 ps, scan_out[11] (reg ports cut, see below)
setup, capture, SS            -4,566 ps, 12 endpoints      -6.5 ps, 1 endpoint
IR drop VDD, VSS              2.76%, 2.80%                 2.76%, 2.80%
power at the workload         not read                     55.7 mW, macros included
============================  ===========================  ===============================================

What is left, and why:

* ``constrained`` failed on two test-mode exceptions of ``c689f4e``. In capture the false path on scan_in left the
  scan_clk to core_clk crossing without a bound, and in shift the cut hold on ``reg_rdata`` and ``reg_ack`` broke the
  rule that a clocked port keeps its hold check. Commit ``7788524`` bounds scan_in at 10 ns in capture, keeps the
  port hold, and cuts hold into the synchronizers' first stages in shift, whose value no flop takes there.
* The routed setup miss is the 48-way tracker select into ``u_completion.tracker_entry_valid`` (-6.5 ps) and the
  hold miss one scan link (-0.5 ps). Both want the routed repair round, which is out of the flow until its
  incremental route stays local.
* ``scan_out[11]`` misses output hold in shift by 50 ps: chain 11 ends in the register domain, whose tree is
  shorter than the mean scan_clk arrival. The register port outputs miss it the same way. Hold repair runs in func
  only, where these paths have other budgets.
* The electrical and clocks faults are the port buffers and the scan_mode slew of ``runs/signoff_first.rst``, and
  one mem_clk pin with 102 ps slew at TT.
* IR drop at the FIFO macro is unchanged, since the grid is.
* ``record`` needs ``runs/signoff.csv``, which a run with ``--record`` writes.

Every miss stands in ``signoff/pending``. The run with ``--record`` on the same database and the SDC of
``7788524`` is listed in the run table as ``signoff_record``.
