First routed ECO
================

The ECO stage repairs the routed database one mode at a time, since one session cannot drop a mode's
constraints. Each pass first extracts the database in a session of its own (``flow/eco_parasitics.tcl``), then
repairs it (``flow/eco.tcl``). The earlier repair round rerouted the whole block (1.39 million violations at 60%
of the first pass) because extraction in the same session rewrites every wire and drops the router's patches,
so the router then saw violations on every net. Now no database is written after extraction. Only nets that
gained or lost a pin, or whose cells were resized or moved, lose their wires, and unchanged cells are locked
around legalization.

Func pass on the ``signoff_third`` database (SS and FF)::

    eco func before: setup 17.3 ps, hold -1.4 ps
    [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
    [INFO RSZ-0032] Inserted 10 hold buffers.
    eco func: 32 nets changed
    eco func: detailed route took 19.2 min

The router started from 278 violations and ended with 0. At FF, hold in the flow's own timing went from -1.4 ps
to +5.4 ps with on-chip variation on. The pass also put a repeater half way along ``scan_mode`` to the mem clock
controller (377 ps of slew at sign-off).

Two differences from sign-off came out while reading the shift pass. The flow timed without on-chip variation,
so the early derate did not reach the launching clock path, and an ICG whose SE is held at 1 passes no clock
edge in OpenSTA, so with scan_en held the registers behind every clock gate were untimed in shift. That is
why the flow never saw the -10.3 ps output hold on ``dram_cmd_data``. The ECO sessions now set
``on_chip_variation``, and the shift repair leaves scan_en free. It then found 34 endpoints (worst -6.1 ps at FF),
inserted 34 hold buffers and changed 68 nets, but its detailed route was killed for memory when a second routing
session ran beside it (two sessions of 22 GB on 47 GB).

Not run yet: the shift pass's route, the capture pass, the reports, the final views after the ECO and a sign-off
run on them. The hold stage before global route still times shift with scan_en held, and should also leave it
free and use on-chip variation. The cause of the shift output hold is the mem tree, which comes 74 ps ahead of
the core at FF. It can be balanced to the core in shift as the register tree was, in place of padding outputs.
