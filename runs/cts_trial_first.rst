First clock-tree trial
======================

The trial builds the tree on the first placed database with SLVT buffers (BUFx4 to BUFx16f, BUFx12
root), clock wires estimated on M5, and the macros' clock pins moved to the leaf net of their nearest
flop after the tree. The clock controllers and root gates were placed by the global placer, not at
the clock pins. Latency at SS with 5% derates, propagated clocks, placement parasitics::

    core_clk  rise  min 333.9  max 552.5 (u_regs.stat_gate_open)   skew 218.6
    mem_clk   rise  min 341.0  max 540.6 (u_dram_fifo.rd_in_reset)  skew 199.6

Both clocks miss the specification's 350 ps insertion and 80 ps skew. The latest sinks sit behind the
ungated and statistics branches, so the next trial places each clock controller and its root gates
beside the clock pin and balances the gated against the free branches. No timing repair ran after
the tree, so the slack figures in the run table (core_clk -315.7 ps, hold -463.8 ps) are only
indicative.
