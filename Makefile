SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

TOP := aveiro_tsu
FLOW_BUILD ?= build/flow
OUTSTANDING_DEPTH ?=
REGISTER_GATES ?= 1
RTL_FILES := $(shell python3 flow/rtl_files.py)
SDC := constraints/aveiro_tsu.sdc
export TOP FLOW_BUILD OUTSTANDING_DEPTH REGISTER_GATES RTL_FILES
export FLOW_DIR := flow

STAMP := python3 scripts/flow_stamp.py
FLOW_THREADS ?= 8
export FLOW_THREADS
OPENROAD := openroad -no_splash -exit -threads $(FLOW_THREADS)
OPENROAD_PYTHON := openroad -python -no_splash -exit
OPENROAD_TWO_CORNERS := FLOW_CORNERS="SS FF" $(OPENROAD)

# A stage reruns when the content of its inputs changes: $(1) stage, $(2) output, $(3) inputs, $(4) command.
define stage
	@mkdir -p $(FLOW_BUILD)
	@if $(STAMP) check $(FLOW_BUILD)/$(1).stamp $(FLOW_BUILD)/$(2) $(3); then \
	  echo "$(1): up to date"; \
	else \
	  echo "$(1): running, log in $(FLOW_BUILD)/$(1).log"; \
	  start=$$(date +%s); \
	  if ! $(4) > $(FLOW_BUILD)/$(1).log 2>&1; then \
	    tail -25 $(FLOW_BUILD)/$(1).log; echo "$(1): FAILED"; exit 1; \
	  fi; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  $(STAMP) write $(FLOW_BUILD)/$(1).stamp $(FLOW_BUILD)/$(2) $(3); \
	fi
endef

.PHONY: clock_report clock_branch timing_eco timing_eco_slow clock_eco clock_balance spare_list spare_image pin_map synth scan floorplan pdn gpl stitch spares resize place cts scan_order cts_repair hold groute droute recover final gds views signoff check_floorplan early image layout_image ir_map clean_flow model reset_xcheck occ_sim capture_sim scan_report shift_exceptions bench signoff_function idle_probe

synth:
	$(call stage,1_synth,1_synth.v,$(RTL_FILES) flow/synth.tcl flow/abc_delay.script var:depth=$(OUTSTANDING_DEPTH) var:gates=$(REGISTER_GATES),yosys -c flow/synth.tcl)

scan: synth
	$(call stage,2_scan,2_scan.odb,$(FLOW_BUILD)/1_synth.stamp flow/settings.tcl flow/scan_replace.py flow/scan_common.py,$(OPENROAD_PYTHON) flow/scan_replace.py)

floorplan: scan
	$(call stage,3_floorplan,3_floorplan.odb,$(FLOW_BUILD)/2_scan.stamp flow/floorplan.py flow/floorplan.toml $(SDC),$(OPENROAD_PYTHON) flow/floorplan.py)

pdn: floorplan
	$(call stage,4_pdn,4_pdn.odb,$(FLOW_BUILD)/3_floorplan.stamp flow/pdn.tcl,$(OPENROAD) flow/pdn.tcl)

gpl: pdn
	$(call stage,5_gpl,5_gpl.odb,$(FLOW_BUILD)/4_pdn.stamp flow/gpl.tcl flow/clock_roots.tcl flow/checks.tcl $(SDC),$(OPENROAD) flow/gpl.tcl)

stitch: gpl
	$(call stage,5_stitch,5_stitch.odb,$(FLOW_BUILD)/5_gpl.stamp flow/scan_stitch.py flow/scan_common.py,$(OPENROAD_PYTHON) flow/scan_stitch.py)

spares: stitch
	$(call stage,5_spares,5_spares.odb,$(FLOW_BUILD)/5_stitch.stamp flow/spares.py,$(OPENROAD_PYTHON) flow/spares.py)

resize: spares
	$(call stage,6_resize,6_resize.odb,$(FLOW_BUILD)/5_spares.stamp flow/resize.tcl,$(OPENROAD) flow/resize.tcl)

place: resize
	$(call stage,7_place,7_place.odb,$(FLOW_BUILD)/6_resize.stamp flow/place.tcl flow/checks.tcl $(SDC),$(OPENROAD) flow/place.tcl)

cts: place
	$(call stage,8_cts,8_cts.odb,$(FLOW_BUILD)/7_place.stamp flow/cts.tcl,$(OPENROAD) flow/cts.tcl)

scan_order: cts
	$(call stage,8_scan_order,8_scan_order.odb,$(FLOW_BUILD)/8_cts.stamp flow/scan_order.py flow/scan_common.py flow/settings.tcl flow/checks.tcl $(SDC),$(OPENROAD_PYTHON) flow/scan_order.py)

cts_repair: scan_order
	$(call stage,9_cts_repair,9_cts_repair.odb,$(FLOW_BUILD)/8_scan_order.stamp flow/cts_repair.tcl flow/hold_cells.tcl flow/checks.tcl $(SDC),$(OPENROAD_TWO_CORNERS) flow/cts_repair.tcl)

# Hold in the test modes, one session a mode, since a session cannot drop a mode's constraints.
HOLD_MODES := ( HOLD_INPUT=9_cts_repair.odb HOLD_OUTPUT=9_hold_shift.odb SIGNOFF_MODE=shift $(OPENROAD_TWO_CORNERS) flow/hold_modes.tcl \
  && HOLD_INPUT=9_hold_shift.odb HOLD_OUTPUT=9_hold.odb SIGNOFF_MODE=capture $(OPENROAD_TWO_CORNERS) flow/hold_modes.tcl )

hold: cts_repair
	$(call stage,9_hold,9_hold.odb,$(FLOW_BUILD)/9_cts_repair.stamp flow/hold_modes.tcl flow/hold_cells.tcl flow/checks.tcl $(SDC) constraints/aveiro_tsu_test.sdc,$(HOLD_MODES))

groute: hold
	$(call stage,10_groute,10_groute.odb,$(FLOW_BUILD)/9_hold.stamp flow/groute.tcl flow/hold_cells.tcl flow/checks.tcl $(SDC),$(OPENROAD_TWO_CORNERS) flow/groute.tcl)

droute: groute
	$(call stage,11_droute,11_droute.odb,$(FLOW_BUILD)/10_groute.stamp flow/droute.tcl flow/route_grid.tcl,$(OPENROAD) flow/droute.tcl)

# Threshold recovery on the routed block: the extraction session writes 11_droute.spef, which the recovery reads.
RECOVER_STEPS = SIGNOFF_MODE=func ECO_INPUT=11_droute FLOW_CORNERS="SS FF" $(OPENROAD) flow/eco_parasitics.tcl && \
  $(OPENROAD_TWO_CORNERS) flow/recover.tcl

recover: droute
	$(call stage,11_recover,11_recover.odb,$(FLOW_BUILD)/11_droute.stamp flow/recover.tcl flow/eco_parasitics.tcl flow/mode_constraints.tcl flow/checks.tcl $(SDC),( $(RECOVER_STEPS) ))

# Each mode is repaired in a session of its own, since a session cannot drop an SDC, after a session that
# extracts its parasitics. Shift is repaired at FF alone: a port budget takes the register nearest the mean
# clock arrival at every loaded corner, so only a session of one corner times the ports as sign-off does.
# The reports on the result are written for each mode and corner alike.
TEST_SDC := constraints/aveiro_tsu_test.sdc
eco_pass = SIGNOFF_MODE=$(1) ECO_INPUT=$(2) FLOW_CORNERS="$(3)" $(OPENROAD) flow/eco_parasitics.tcl && \
  SIGNOFF_MODE=$(1) ECO_INPUT=$(2) FLOW_CORNERS="$(3)" $(OPENROAD) flow/eco.tcl
eco_report = SIGNOFF_MODE=$(1) ECO_INPUT=12_eco FLOW_CORNERS=$(2) $(OPENROAD) flow/eco_parasitics.tcl
ECO_STEPS = $(call eco_pass,func,11_recover,SS FF) && \
  $(call eco_pass,shift,12_eco_func,FF) && \
  $(call eco_pass,capture,12_eco_shift,SS FF) && \
  cp $(FLOW_BUILD)/12_eco_capture.odb $(FLOW_BUILD)/12_eco.odb && \
  $(foreach mode,func shift capture,$(foreach corner,SS FF,$(call eco_report,$(mode),$(corner)) &&)) true

timing_eco: recover
	$(call stage,12_eco,12_eco.odb,$(FLOW_BUILD)/11_recover.stamp flow/eco.tcl flow/hold_cells.tcl flow/route_grid.tcl flow/eco_parasitics.tcl flow/mode_constraints.tcl flow/checks.tcl $(SDC) $(TEST_SDC),( $(ECO_STEPS) ))

# The shift pass aligns the register domain at FF, where the port budgets bind, but its delay buffers on the scan leg
# slow down more from FF to SS than the core registers' scan_clk path: in release 1.5's build the domain's middle met
# the scan_clk mean at FF (366.9 against 369.8 ps) and came 84 ps after it at SS (656.6 against 572.1 ps), where
# paths from early core registers into the domain missed hold by up to 50.5 ps. A second shift pass repairs hold at
# SS alone, in a folder of its own since flow/eco.tcl names its output by mode; its shift reports follow.
ECO_SLOW_STEPS = mkdir -p $(FLOW_BUILD)/slow && ln -sf ../12_eco.odb ../12_eco.spef $(FLOW_BUILD)/slow/ && \
  FLOW_BUILD=$(FLOW_BUILD)/slow SIGNOFF_MODE=shift ECO_INPUT=12_eco FLOW_CORNERS=SS $(OPENROAD) flow/eco.tcl && \
  cp $(FLOW_BUILD)/slow/12_eco_shift.odb $(FLOW_BUILD)/12_eco_slow.odb && \
  $(foreach corner,SS FF,SIGNOFF_MODE=shift ECO_INPUT=12_eco_slow FLOW_CORNERS=$(corner) $(OPENROAD) flow/eco_parasitics.tcl &&) true

timing_eco_slow: timing_eco
	$(call stage,12_eco_slow,12_eco_slow.odb,$(FLOW_BUILD)/12_eco.stamp flow/eco.tcl flow/hold_cells.tcl flow/route_grid.tcl flow/eco_parasitics.tcl flow/mode_constraints.tcl flow/checks.tcl $(SDC) $(TEST_SDC),( $(ECO_SLOW_STEPS) ))

# Far clusters of register gate groups get a clock buffer of their own (flow/clock_eco.tcl), judged at TT and FF.
# Not part of the build since the tree stage cuts gate groups that overlap a macro; it stays as a target.
clock_eco: timing_eco
	$(call stage,12_clock_eco,12_clock_eco.odb,$(FLOW_BUILD)/12_eco.stamp flow/clock_eco.tcl flow/route_grid.tcl flow/supply.tcl flow/checks.tcl $(SDC),FLOW_CORNERS="TT FF" $(OPENROAD) flow/clock_eco.tcl)

# Threshold swaps of clock tree cells even out the extracted clock arrivals (flow/clock_balance.tcl). No session of
# the stage extracts, since extraction drops the router's patches from the database that a session writes: the
# extraction session of the routed ECO writes 12_eco_slow.spef (again here only if it is older than 12_eco_slow.odb), and every
# session reads it. The first session swaps in func, each test mode gives back the swaps on its failing paths, and
# func and shift are timed again with nothing left to give back. Shift is judged at FF alone, as the ECO repairs it,
# since a port budget's reference register depends on the corners loaded.
CLOCK_BALANCE_STEPS := SIGNOFF_MODE=func ECO_INPUT=12_eco_slow FLOW_CORNERS="SS FF" $(OPENROAD) flow/eco_parasitics.tcl \
  && SIGNOFF_MODE=func BALANCE_STEP=swap $(OPENROAD_TWO_CORNERS) flow/clock_balance.tcl \
  && SIGNOFF_MODE=shift BALANCE_STEP=check FLOW_CORNERS=FF $(OPENROAD) flow/clock_balance.tcl \
  && SIGNOFF_MODE=capture BALANCE_STEP=check $(OPENROAD_TWO_CORNERS) flow/clock_balance.tcl \
  && SIGNOFF_MODE=func BALANCE_STEP=final $(OPENROAD_TWO_CORNERS) flow/clock_balance.tcl \
  && SIGNOFF_MODE=shift BALANCE_STEP=final FLOW_CORNERS=FF $(OPENROAD) flow/clock_balance.tcl

clock_balance: timing_eco_slow
	$(call stage,12_clock_balance,12_clock_balance.odb,$(FLOW_BUILD)/12_eco_slow.stamp flow/clock_balance.tcl flow/eco_parasitics.tcl flow/mode_constraints.tcl flow/checks.tcl $(SDC) $(TEST_SDC),( $(CLOCK_BALANCE_STEPS) ))

final: clock_balance
	$(call stage,13_final,final.odb,$(FLOW_BUILD)/12_clock_balance.stamp flow/final.tcl $(SDC),$(OPENROAD_TWO_CORNERS) flow/final.tcl)

gds: final
	$(call stage,14_gds,final.gds,$(FLOW_BUILD)/13_final.stamp flow/gds.py,python3 flow/gds.py)

check_floorplan: place
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/7_place.odb

image: place
	openroad -python -no_splash -exit flow/image_dump.py $(FLOW_BUILD)/7_place.odb $(FLOW_BUILD)/7_place_shapes.txt
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/image_render.py $(FLOW_BUILD)/7_place_shapes.txt $(FLOW_BUILD)/7_place.png 900

layout_image: final
	openroad -python -no_splash -exit flow/layout_dump.py $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final_shapes.txt
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/layout_render.py $(FLOW_BUILD)/final_shapes.txt $(FLOW_BUILD)/final.png 1200

early: place
	signoff run signoff/$(TOP).toml --early $(FLOW_BUILD)/7_place.odb

clean_flow:
	rm -rf $(FLOW_BUILD)

# OWN CHECKS AND MODELS
model:
	$(MAKE) -C formal model

reset_xcheck:
	scripts/reset_xcheck

idle_probe:
	scripts/idle_probe --netlist $(FLOW_BUILD)/1_synth.v

occ_sim:
	scripts/occ_sim

capture_sim:
	scripts/capture_sim $(FLOW_BUILD)/final.v --chains $(FLOW_BUILD)/scan_chains.txt --reference $(FLOW_BUILD)/1_synth.v

shift_exceptions:
	$(OPENROAD_PYTHON) scripts/shift_exceptions.py $(FLOW_BUILD)/final.odb

scan_report:
	$(OPENROAD_PYTHON) scripts/scan_report.py $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/scan_chains.txt

# HAND-OFF VIEWS
VIEW_STEPS = mkdir -p $(FLOW_BUILD)/views && \
  $(foreach corner,SS TT FF,FLOW_CORNERS=$(corner) $(OPENROAD) flow/views.tcl &&) \
  $(foreach mode,func shift capture,SIGNOFF_MODE=$(mode) FLOW_CORNERS=SS $(OPENROAD) flow/views_sdc.tcl &&) \
  cp $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/views/

views: gds
	$(call stage,15_views,views/aveiro_tsu_FF.lib,$(FLOW_BUILD)/14_gds.stamp flow/views.tcl flow/views_sdc.tcl $(SDC) $(TEST_SDC),( $(VIEW_STEPS) ))

# SIGN-OFF
# Every step runs, and the target fails at the end if any step failed.
SIGNOFF_OUT := build/signoff/$(TOP)
SIGNOFF_FLAGS ?=
OWN_CHECKS := \
  "scan_shift scripts/scan_shift $(FLOW_BUILD)/final.v --chains $(FLOW_BUILD)/scan_chains.txt" \
  "capture_sim scripts/capture_sim $(FLOW_BUILD)/final.v --chains $(FLOW_BUILD)/scan_chains.txt --reference $(FLOW_BUILD)/1_synth.v" \
  "scan_report $(OPENROAD_PYTHON) scripts/scan_report.py $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/scan_chains.txt" \
  "shift_exceptions $(OPENROAD_PYTHON) scripts/shift_exceptions.py $(FLOW_BUILD)/final.odb" \
  "reset_xcheck scripts/reset_xcheck" \
  "occ_sim scripts/occ_sim" \
  "idle_probe scripts/idle_probe --netlist $(FLOW_BUILD)/1_synth.v --work build/own_checks/idle_probe" \
  "clock_tree scripts/clock_tree_check $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef" \
  "slvt_share scripts/slvt_share $(FLOW_BUILD)/final.odb" \
  "power_ratio scripts/power_ratio $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef" \
  "floorplan $(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/final.odb" \
  "hold_buffers python3 scripts/hold_buffers.py $(FLOW_BUILD)/final.odb --max 1500"

signoff: views
	@mkdir -p build/own_checks
	@failed=""; \
	echo "signoff: log in build/signoff.log"; \
	signoff run signoff/$(TOP).toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > build/signoff.log 2>&1; \
	tail -3 build/signoff.log; \
	grep -q "^SIGNOFF PASS" build/signoff.log || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do \
	  name=$${check%% *}; command=$${check#* }; \
	  if $$command > build/own_checks/$$name.log 2>&1; then result=PASS; else result=FAIL; failed="$$failed $$name"; fi; \
	  echo "$$name: $$result ($$(tail -1 build/own_checks/$$name.log))"; \
	done; \
	echo "failed:$${failed:- none}"; \
	[ -z "$$failed" ]

clock_report:
	scripts/clock_report $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef --work build/clock_report

clock_branch:
	CHECK_DB=$(FLOW_BUILD)/final.odb CHECK_SPEF=$(FLOW_BUILD)/final.spef $(OPENROAD) scripts/clock_branch.tcl

spare_list:
	$(OPENROAD_PYTHON) scripts/spare_list.py $(FLOW_BUILD)/final.odb

spare_image: place
	openroad -python -no_splash -exit flow/image_dump.py $(FLOW_BUILD)/7_place.odb $(FLOW_BUILD)/7_place_shapes.txt
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/image_render.py $(FLOW_BUILD)/7_place_shapes.txt $(FLOW_BUILD)/spares.png 900 spare

pin_map:
	$(OPENROAD_PYTHON) scripts/pin_map.py $(FLOW_BUILD)/final.odb

ir_map:
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/ir_map.py $(SIGNOFF_OUT)/ir build/ir_map.png

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out build/signoff_bench

signoff_function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants --out build/signoff_function
