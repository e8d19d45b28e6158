Placement after the completion decode stage
===========================================

This run is the flow step of the CI script on a clean clone of commit ``9068f67`` (``make place``, 8 threads), with
``make check_floorplan`` and ``make early`` after it. It is the first run in which every stage and check of the flow
passed.

Cause and fix
-------------

In ``place_first`` three core_clk endpoints failed by 287 ps, all from the completion capture register through
35 cells: the 48-way select of the expected tag, the 14-bit tag compare, the repeat check against the event being
applied, the parity tree and the event logic, in one cycle. The completion decode now registers the selected tag,
the entry's valid bit and the parity result a cycle after the capture, and the compare and events follow a cycle
later. A repeated completion for one ID is checked against the events of the last two cycles, so the extra stage
cannot release an entry twice. A completion now reaches the tables three edges after its transfer instead of two.

Results
-------

Setup at SS with 5% derates, the specification's uncertainty, scan flops and clock gates, ideal clocks::

    core_clk setup_slack_ps 9.7
    mem_clk setup_slack_ps 33.7
    tns_ps 0.0
    worst_hold_ps 25.4

============  =============  ==============
figure        place_first    place_second
============  =============  ==============
core_clk WNS  -287.2 ps      +9.7 ps
mem_clk WNS   +59.0 ps       +33.7 ps
TNS           -835.3 ps      0
worst hold    +38.3 ps       +25.4 ps
core          202.176 x      202.608 x
              133.920 um     136.080 um
utilization   54.2%          53.5%
============  =============  ==============

The synthesis gave 52,580 cells. The placed design has 65,643 instances: 9 macros, 4,272 taps, 8,870 tie cells,
4,967 repair buffers, 8,855 flops and the rest logic and inverters (15,463 um2, 56% of the core).

The 8,870 tie cells hold the scan inputs of the scan flops low until the chains are stitched, so about 52,500 of the
placed cells remain once the chains replace them. That is 5% over the specification's 50,000 at
``OUTSTANDING_DEPTH`` 48. A synthesis at 32 gave 48,144 cells against 52,580, so 48 stays until the stitched count
is known.

The worst core_clk path is now the 48-way tag select into ``u_completion.tracker_expect``, which synthesis built as a
chain of 23 OR gates (+9.7 ps). A one-hot AND-OR select would halve its depth. The worst mem_clk path is
``dram_cmd_ready`` into the FIFO output register. Paths from the asynchronous resets are within their 1 ns bound.

The early sign-off check passed in every mode::

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed
    PASS  constrained  26 of 26 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          32 of 32 items passed
    SIGNOFF PARTIAL aveiro_tsu (not signed off)

Not checked in this run: hold at FF, clock trees, routing, IR drop and power. The clock-tree trial was not repeated
on this placement.
