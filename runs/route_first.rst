First routing
=============

The designed tree (``runs/cts_second.rst``) went through post-tree repair, global route and detailed route in
the working build, with both SS and FF loaded for repair.

Global route had no overflow on any layer (``GRT-0096``: total usage 22.9%, M2 45.5%, M3 35.3%, M4 22.3%). After
repair on the global-route parasitics the flow read::

    core_clk setup_slack_ps 3.5
    mem_clk setup_slack_ps 12.8
    tns_ps 0.0
    SS_hold_ps 14.5
    FF_hold_ps 9.9

Post-tree hold repair at FF inserted 3,466 buffers (``RSZ-0032``), most of them on the scan links from QN to SI,
which have no logic between the flops. Detailed route converged in 34 minutes at 8 threads (19,084 violations
after the first pass, 2,554, 1,381, 33, 6, 5, 5 and then 0), and check_antennas found no violation (the kit's
technology LEF carries no antenna rules).

The stage then failed in fill::

    [ERROR DPL-0050] No fillers found for LVTN.

The rows hold LVT, RVT and SLVT cells, and the filler list named RVT cells only. The routed database was written
only after fill, so it was lost with the stage. Fill now runs in the ECO stage with fillers and decaps of all three
flavours, and the detailed-route stage writes its database as soon as routing ends. The routed run that followed
was built from a clean clone of the repository and is recorded in ``runs/signoff_first.rst``.
