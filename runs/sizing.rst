Outstanding depth
=================

The outstanding-tracker depth sets the size, and the rule is to take the depth within 32 to 64 whose first
synthesis comes nearest to the specification's 50,000 cells, provided the workload still accepts at least 980
requests per 1,000 cycles with at most 6 cycles of latency. At 48 the synthesis had 52,580 cells. We synthesized
the final RTL (with the balanced tracker selects, the register-port retry across a core reset and the DRAM FIFO
selects) with ``make synth OUTSTANDING_DEPTH=N`` at the depths below. Cell counts and area are Yosys's
``stat`` of ``1_synth.v``; the area includes the nine macros (7,124.5 um2).

=====  ======  ===============  ========================  ===============
Depth  Cells   Area (um2)       Accepted per 1,000 cycles  Latency (cycles)
=====  ======  ===============  ========================  ===============
32     47,876  13,285.3         not run                   not run
35     48,665  13,381.7         not run                   not run
36     48,795  13,420.8         not run                   not run
37     49,048  13,439.1         not run                   not run
38     49,417  13,473.9         not run                   not run
39     49,855  13,543.5         991                       4 (flash 4, DRAM 4)
40     49,698  13,538.4         not run                   not run
41     50,290  13,607.3         not run                   not run
42     50,342  13,625.5         not run                   not run
43     50,660  13,710.0         not run                   not run
44     51,030  13,703.6         not run                   not run
48     51,974  13,848.9         not run                   not run
=====  ======  ===============  ========================  ===============

Depth 39 is nearest (145 cells under 50,000; 41 is 290 over), and its workload run (``signoff run --only
lock,design,bench``) passed with 991 accepted per 1,000 cycles and 4 cycles of latency on both command paths, so
39 is taken. Counts are not monotonic in the depth (40 has fewer cells than 39), since ABC's mapping of the
tracker selects changes with the width. At 54% utilization the 39-entry synthesis gives a 199.584 x 133.920 um
core and a 203.904 x 138.240 um die (28,188 um2, under the outline goal of 29,053 um2).
