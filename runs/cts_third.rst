Leaf balance, register tree and chain order
===========================================

Run ``cts_third`` rebuilt the stages from resize to global route on the stitched placement of ``signoff_second``
(same synthesis, same grid), with the port buffers of the resize stage back in and four changes to the tree and
scan stages. The routed run of ``signoff_second`` had left three causes open:

* ``u_pipe_gate`` leaves spanned 280 to 352 ps at placement. A level-4 buffer drove 20 leaf buffers, and the one
  split buffer for its far loads drove 68.6 fF for 52.8 ps, so a whole region of leaves came 40 to 50 ps late.
* The register domain's tree ended at 89 to 91 ps, about 220 ps ahead of the core registers. In shift both run on
  scan_clk, and the register port's outputs failed output hold by 75 ps against the mean scan_clk arrival.
* 3,577 hold buffers, of which 1,883 sat on scan links (chains ordered by location, crossing a clock leaf on 3,160
  of 8,798 links) and 313 on macro inputs.

Changes:

#. Far loads of a long tree net are cut by location into groups of six, each with its own buffer.
#. Each macro clock pin gets a BUFx4 of its own, driven from the input of its nearest leaf buffer, in place of a
   stretch of that leaf net to the macro edge (the 102 ps TT slew at ``dram_cmd_data[22]`` came from such a net).
#. Delay buffers after the register clock mux bring the register tree to the core clock's latest branch middle
   (14 buffers, 306 to 308 ps).
#. Every leaf more than one delay step (16 ps) ahead of its domain's latest register gets delay buffers ahead of
   its leaf buffer (815 buffers in core_clk and mem_clk).
#. ``flow/scan_order.py`` orders each chain by clock leaf after the tree is built, visiting the leaves in the
   stitched order. Links between leaves fell from 3,160 to 641.
#. Hold is repaired in shift and capture too, one session a mode (``flow/hold_modes.tcl``), at SS and FF.

Arrivals at placement, SS, clock wires estimated on M5 (ps):

=======================  ====================  ====================
Domain                   signoff_second         cts_third
=======================  ====================  ====================
core_clk registers       280 to 352 (72)        307 to 346 (39)
mem_clk registers        187 to 216 (29)        188 to 216 (28)
reg_clk registers        89 to 91               319 to 321
=======================  ====================  ====================

Hold buffers after global route, by what their chain of buffers reaches (a scan input, a functional pin, a macro
input):

=======================  ==============  ==============
Sink                     signoff_second  cts_third
=======================  ==============  ==============
scan input               1,705           278
functional pin           1,381           866
macro input              313             136
both scan and function   178             4
total                    3,577           1,284
=======================  ==============  ==============

Placed cells after global route fell from 57,197 to 55,759, with 839 more clock buffers. The test-mode hold
sessions found 19 endpoints in shift and 47 in capture at FF. Global route: no overflow, setup +5.1 ps, hold
+10.0 ps at FF in func (``10_groute_slack.txt``). Not run yet: detailed route, extraction and sign-off on this
tree, so the routed skew and insertion are still those of ``signoff_second``.
