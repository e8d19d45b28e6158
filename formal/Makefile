BUILD ?= ../build/formal
THREADS ?= 4
export BUILD THREADS

CHECK = ./check_model.sh
MESSAGES = tsu_messages.m
PIPELINE = tsu_pipeline.m

# PARTS OF THE MESSAGE MODEL
MSG_RELOCATION_RESET = WITH_FILL=false WITH_MEM_RESET=false
MSG_FILL_MEM_RESET = WITH_RELOCATION=false
MSG_RELOCATION_FILL = WITH_CORE_RESET=false WITH_MEM_RESET=false WITH_RECYCLE=false WITH_LIVENESS=false

# PARTS OF THE PIPELINE MODEL
PIPE_FILL = WITH_RELOCATION=false WITH_LIVENESS=false
PIPE_RELOCATION = WITH_FILL=false

.PHONY: all model checks counterexamples liveness clean

all model: checks counterexamples

checks:
	$(CHECK) $(MESSAGES) msg_relocation_reset pass $(MSG_RELOCATION_RESET)
	$(CHECK) $(MESSAGES) msg_fill_mem_reset pass $(MSG_FILL_MEM_RESET)
	$(CHECK) $(MESSAGES) msg_relocation_fill pass $(MSG_RELOCATION_FILL)
	$(CHECK) $(PIPELINE) pipe_fill pass $(PIPE_FILL)
	$(CHECK) $(PIPELINE) pipe_relocation pass $(PIPE_RELOCATION)

# Each rule switched off must bring its counterexample back. The search runs
# on several threads, so a data fault may show first at either check.
DATA = "returns other data than the last write|directory never holds a page that DRAM lacks"
counterexamples:
	$(CHECK) $(MESSAGES) cex_program_both $(DATA) $(MSG_RELOCATION_RESET) PROGRAM_BOTH_RULE=false
	$(CHECK) $(MESSAGES) cex_commit_ack "erase of the superblock that firmware has recorded" $(MSG_RELOCATION_RESET) COMMIT_ACK_RULE=false
	$(CHECK) $(MESSAGES) cex_drain "READ completion for an idle tracker entry" $(MSG_RELOCATION_RESET) DRAIN_BEFORE_RUN_RULE=false
	$(CHECK) $(MESSAGES) cex_program_order $(DATA) $(MSG_RELOCATION_RESET) PROGRAM_ORDER_RULE=false
	$(CHECK) $(MESSAGES) cex_hold_location $(DATA) $(MSG_RELOCATION_RESET) HOLD_ANY_LOCATION_RULE=false
	$(CHECK) $(MESSAGES) cex_mem_blackout $(DATA) $(MSG_FILL_MEM_RESET) MEM_BLACKOUT_RULE=false
	$(CHECK) $(MESSAGES) cex_erase_fill $(DATA) $(MSG_RELOCATION_FILL) ERASE_WAITS_FILL_RULE=false
	$(CHECK) $(PIPELINE) cex_reenter $(DATA) $(PIPE_FILL) REENTER_AT_P0_RULE=false
	$(CHECK) $(PIPELINE) cex_release_bubble "deadlock|gets its slot" $(PIPE_FILL) RELEASE_BUBBLE_RULE=false
	$(CHECK) $(PIPELINE) cex_hold_stall "deadlock|gets its slot|hold queue full" $(PIPE_FILL) READY_COVERS_HOLD_RULE=false
	$(CHECK) $(PIPELINE) cex_same_cycle_release "deadlock|gets its slot" $(PIPE_FILL) SAME_CYCLE_RELEASE_RULE=false
	$(CHECK) $(PIPELINE) cex_install_bypass $(DATA) $(PIPE_FILL) INSTALL_BYPASS_RULE=false
	$(CHECK) $(PIPELINE) cex_invalidate_bypass $(DATA) $(PIPE_FILL) INVALIDATE_BYPASS_RULE=false
	$(CHECK) $(PIPELINE) cex_release_cover "no free tracker entry at P3" $(PIPE_FILL) RELEASE_COVERED_RULE=false
	$(CHECK) $(PIPELINE) cex_route_at_p3 $(DATA) $(PIPE_RELOCATION) ROUTE_AT_P3_RULE=false
	$(CHECK) $(PIPELINE) cex_commit_bypass $(DATA) $(PIPE_RELOCATION) COMMIT_BYPASS_RULE=false

# The fill part of the pipeline with its liveness check, about four minutes.
liveness:
	$(CHECK) $(PIPELINE) pipe_fill_liveness pass WITH_RELOCATION=false

clean:
	rm -rf $(BUILD)
