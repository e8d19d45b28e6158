include = ["signoff/aveiro_tsu.limits.toml", "signoff/coverage.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aveiro_tsu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aveiro_tsu.sdc", "constraints/aveiro_tsu_test.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/aveiro_tsu.sdc", "constraints/aveiro_tsu_test.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after global placement, so the synthesized netlist has plain flops and scan_out as scan_mode AND scan_in"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field is wider than 16 bits, and bits not listed ignore writes (doc/interface.rst, Registers)"

[[crossing]]
scheme = "other"
from = ["mem_rst_n"]
to = ["dram_cmd_data", "u_dram_fifo.deliver_ptr", "u_dram_fifo.dram_valid_q", "u_dram_fifo.queue", "u_dram_fifo.queue_count", "u_dram_fifo.rd_gray"]
reason = "mem_rst_n is the DRAM controller's own reset, and the controller accepts no transfer in reset, so no delivery happens at the edge at which the raw reset forces dram_cmd_valid low; the read-side flops behind it take their reset values on the following mem_clk edges, which the reset's minimum length covers"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["dram_cmd_data", "u_dram_fifo.deliver_ptr", "u_dram_fifo.dram_valid_q", "u_dram_fifo.queue", "u_dram_fifo.queue_count", "u_dram_fifo.rd_gray"]
reason = "a core reset alone forces dram_cmd_valid low at any point of the mem_clk cycle while the DRAM controller keeps running, and the integration notes require the controller to treat a command whose valid falls without a transfer as never sent; the read-side flops may disagree on a delivery at that edge, but the core reset loses every command in the FIFO and counts none, and reading resumes only after both pointers have returned to zero and the queue is empty"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mem_rst_n", "reg_rst_n"]
to = ["u_core_reset.release_stage", "core_rst_sync_n", "u_mem_reset.release_stage", "mem_rst_sync_n", "u_mem_reset_seen.release_stage", "mem_reset_seen_n", "u_reg_reset.release_stage", "reg_rst_sync_n", "u_core_reset_seen.release_stage", "core_reset_seen_n"]
reason = "each reset asserts asynchronously into its domain's reset synchronizers and is released by them"

[[crossing]]
scheme = "reset"
from = ["u_dram_fifo.rd_in_reset", "u_dram_fifo.u_wr_reset_sync.d"]
reason = "each side of the DRAM FIFO passes its reset state to the other side through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["scan_capture_mem"]
to = ["u_core_occ.u_scan_sync.meta", "u_mem_occ.u_scan_sync.meta"]
reason = "a tester input that is static during a capture window, synchronized by two flops in each clock controller"

[[crossing]]
scheme = "synchroniser"
from = ["u_dram_fifo.rd_gray", "u_dram_fifo.u_wr_ptr_sync.d", "u_dram_fifo.deliver_ptr[5]", "fifo_write_ptr[5]", "u_regs.core_busy", "u_regs.core_done", "u_regs.request_level", "u_regs.core_running"]
reason = "Gray-coded FIFO pointers, whose top bits synthesis keeps in the binary pointers' flops (deliver_ptr[5], fifo_write_ptr[5]), the register port's request and acknowledge levels, and its view of the core reset, each through a two-flop tsu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_write_data", "u_regs.held_write", "u_regs.held_address", "u_regs.core_read_data"]
reason = "register address, data and direction are held stable from the request level's change until the acknowledge returns, and are taken only on the synchronized level"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["*"]
to = ["scan_out"]
reason = "scan_out is strobed only in shift, when every chain runs on scan_clk; in capture the last flop of a chain runs on its functional clock and scan_out is not observed"

[[retimed]]
registers = ["fill_event_index*", "p0_op_index*", "p1_op_index*", "release_index*", "reloc_advanced*", "reloc_command*", "reloc_event_error", "request_dram_command*", "u_completion.release_index_last*", "u_completion.reloc_event_index_last*", "u_dram_fifo.rd_gray*", "u_dram_fifo.wr_ptr*", "u_fill.command_index*", "u_fill.drain_count*", "u_hazard.p1_hold_index*", "u_hazard.p2_hold_index*", "u_hazard.p3_hold_index*", "u_hazard.queue_blockers*", "u_hazard.queue_older*", "u_hazard.queue_wait*", "u_hazard.queue_wait_index*", "u_host_if.engine_wait*", "u_read_count.entry_bank*", "u_read_count.entry_state*", "u_read_tracker.entry_phys*", "u_reloc.quarantine*"]
reason = "synthesis merges registers that always hold equal values and drops constant ones, so these RTL registers have no flop of their own in every bit"

[[retimed]]
registers = ["u_fill.fill_end*"]
reason = "synthesis maps the fill unit's eight 6-bit fill_end words as a memory of two 24-bit rows, so its flops are named by row (u_fill.fill_end[0][6] holds bit 0 of word 1) and the RTL names of words 1 to 7 meet other flops of the array or none"

[[rebuilt]]
committed = "views/aveiro_tsu.lef"
built = "build/flow/views/aveiro_tsu.lef"

[[rebuilt]]
committed = "views/aveiro_tsu_SS.lib"
built = "build/flow/views/aveiro_tsu_SS.lib"

[[rebuilt]]
committed = "views/aveiro_tsu_TT.lib"
built = "build/flow/views/aveiro_tsu_TT.lib"

[[rebuilt]]
committed = "views/aveiro_tsu_FF.lib"
built = "build/flow/views/aveiro_tsu_FF.lib"

[[rebuilt]]
committed = "views/aveiro_tsu_func.sdc"
built = "build/flow/views/aveiro_tsu_func.sdc"

[[rebuilt]]
committed = "views/aveiro_tsu_shift.sdc"
built = "build/flow/views/aveiro_tsu_shift.sdc"

[[rebuilt]]
committed = "views/aveiro_tsu_capture.sdc"
built = "build/flow/views/aveiro_tsu_capture.sdc"

# Release 1.3 gives back the power and area that release 1.1 spent on its hold margin and on ungated registers.
[[goal]]
figure = "power_mw"
max = 52.0

[[goal]]
figure = "cell_area_um2"
max = 7800
