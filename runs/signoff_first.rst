First full sign-off
===================

The flow ran from a clean clone of commit ``371e5ab`` to GDS (synthesis to GDS in about 75 minutes at 8 threads,
detailed route 34 minutes), and ``make signoff`` started ``signoff run signoff/aveiro_tsu.toml -j 8`` on it. The
run was stopped after 1,205 s, once every group but rtl, levels, goals, faults and record had reported, because
its routing and DRC findings called for a new routed database. Verdicts of that run:

=============================  ==========  =====================================================================
Group                          Verdict     What failed
=============================  ==========  =====================================================================
design, size, structure        PASS
equiv                          PASS        6 of 6, compared with scan_en = 0
crossings                      PASS        11 of 11
bench, coverage, gatesim       PASS        gatesim 24 of 24 on the synthesized and final netlists
mutants                        OPEN        23 of 30 (85% needed), listed in tb/pending
placement, grid, macros        PASS
power                          PASS        from the workload's activity, without glitches
ir                             FAIL        2.76% on VDD and 2.80% on VSS at the FIFO macro (limit 2.5%)
routing                        FAIL        15,536 M2 minimum-area and 4,817 M3 corner-spacing faults, and more
drc                            FAIL        214 M2 and 1,287 M3 corner spacing, 3 M2 spacing, 214 shapes missing
lvs                            FAIL        the same 214 shapes missing from the GDS
corners, parasitics            PASS
constrained, sdc, exceptions   PASS
slack                          FAIL        15 of 63 items, below
clocks                         FAIL        no buffer between core_clk, mem_clk and their controllers' flops;
                                           102 ps slew at one mem_clk pin at TT (limit 60)
electrical                     FAIL        385 ps slew on scan_mode at the mem clock controller (limit 320);
                                           no buffer on core_clk, mem_clk and scan_out[0..11]
=============================  ==========  =====================================================================

The tool's lines that decided the next step::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    fail setup/func/SS: -0.006467 ns (at least 0), tracker_valid[0]$_SDFFE_PN0P_/QN to
        u_completion.tracker_entry_valid$_DFF_P_/D; 1 of 27263 endpoints miss
    fail hold/func/SS: -0.000542 ns (at least 0), u_completion.capture_data[11]$_DFFE_PP_/QN to
        u_regs.stat[32]$_SDFF_PN0_/SI; 1 of 27244 endpoints miss
    fail hold/shift/SS: -0.1949 ns, u_regs.request_level$_SDFFE_PN0P_/QN to u_regs.u_request_sync.meta$_DFF_P_/D
    fail output_hold/shift/SS: -0.075211 ns, reg_rdata[28]$_DFFE_PP_/QN to reg_rdata[28]
    fail setup/capture/SS: -4.5658 ns, scan_in[2] to u_hazard.queue_older[1][10]$_DFF_P_/SI
    fail output_setup/capture/SS: -4.3501 ns, u_dram_fifo.queue[126]$_DFFE_PP_/QN to scan_out[10]

Diagnosis and fixes:

* The ECO stage extracted parasitics before it wrote its database, so every router patch was lost. Most of the
  routing and DRC faults (minimum area, corner spacing) sit on patch-sized shapes. The stage now fills and writes
  first (commit ``4ed7f19``).
* The 214 shapes missing from the GDS are the places where KLayout's DEF reader reports ``Joining path (or parts
  of it) because of short-edged begin or end segments`` (217 warnings in the stream-out log), on wires that end in a
  3 nm segment with zero extension. A stream-out with joined paths enabled in the technology file gave the same 214.
* In capture, scan_en is 0, so no flop takes scan_in and the tester does not strobe scan_out. In shift, the register
  domain and the core run on one clock and every scan flop takes its scan input. Those exceptions are in
  ``constraints/aveiro_tsu_test.sdc``, read by sign-off in the test modes only. The shift hold of ``scan_out[11]``
  (chain 11 ends in the register domain, about 200 ps earlier than the mean scan_clk arrival) is a real miss.
* The port buffers and the scan_mode slew need named buffers, since ``buffer_ports`` leaves out clock inputs and
  ports held by case analysis. Commit ``c689f4e`` added them and passed placement and the early check; they were
  taken out again in ``4ed7f19`` so that the routed build is that commit's, and they wait for the next routed run.
* IR drop peaks at the FIFO macro on the south edge, fed from M7 pins only. The grid there needs more straps.

Own checks on the same routed build: ``scripts/scan_shift`` failed chain 9 (843 of 856 measured, 845 flops
wrong) from a zero-delay race between clock branches of different depth, and passed all twelve chains once the
flop models got 10 ps from clock to output. ``scripts/power_ratio`` gave idle 2.26 mW over full load 20.32 mW
(11.1%, limit 15%). ``scripts/slvt_share`` gave 2.56% of logic cells. ``scripts/clock_tree_check`` on the routed
database and its extracted parasitics gave core_clk 258 to 340 ps (81.4 ps of skew, limit 80) and mem_clk 175 to
222 ps (46 ps). check_floorplan passed. The second run on the rebuilt database is ``runs/signoff_second.rst``.
