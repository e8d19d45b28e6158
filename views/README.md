# Hand-off views

Generated files. `make views` writes them from the final database with `flow/views.tcl` (LEF abstract, and one
Liberty timing model per corner, each in a session with that corner alone) and `flow/views_sdc.tcl` (the SDC of
each mode), and sign-off's `rebuilt` check compares the committed copies with the rebuilt ones. The files here are
those of release 1.5, written from the database of run `signoff_eleventh`, whose flow inputs are those of commit
`40d3659` (runs/signoff_eleventh.rst). Release 1.4's views are in the history at commit `d18e992`, release 1.3's at
commit `bdce14e`, and release 1.1's and 1.2's at commit `9088bb4`. Copy them here again after a rebuild that
changes them.

| file | view |
|---|---|
| aveiro_tsu.lef | LEF abstract, from the TT session |
| aveiro_tsu_SS.lib, aveiro_tsu_TT.lib, aveiro_tsu_FF.lib | timing models in `func`, written without input drivers |
| aveiro_tsu_func.sdc, aveiro_tsu_shift.sdc, aveiro_tsu_capture.sdc | constraints of each mode as read on the routed block |
