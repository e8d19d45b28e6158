SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

TOP := aveiro_tsu
FLOW_BUILD ?= build/flow
OUTSTANDING_DEPTH ?=
RTL_FILES := $(shell python3 flow/rtl_files.py)
SDC := constraints/aveiro_tsu.sdc
export TOP FLOW_BUILD OUTSTANDING_DEPTH RTL_FILES
export FLOW_DIR := flow

STAMP := python3 scripts/flow_stamp.py
OPENROAD := openroad -no_splash -exit -threads 8
OPENROAD_PYTHON := openroad -python -no_splash -exit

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

.PHONY: synth scan floorplan pdn gpl resize place cts_trial check_floorplan early image clean_flow model reset_xcheck occ_sim bench signoff_function

synth:
	$(call stage,1_synth,1_synth.v,$(RTL_FILES) flow/synth.tcl flow/abc_delay.script var:depth=$(OUTSTANDING_DEPTH),yosys -c flow/synth.tcl)

scan: synth
	$(call stage,2_scan,2_scan.odb,$(FLOW_BUILD)/1_synth.stamp flow/settings.tcl flow/scan_replace.py,$(OPENROAD_PYTHON) flow/scan_replace.py)

floorplan: scan
	$(call stage,3_floorplan,3_floorplan.odb,$(FLOW_BUILD)/2_scan.stamp flow/floorplan.py flow/floorplan.toml $(SDC),$(OPENROAD_PYTHON) flow/floorplan.py)

pdn: floorplan
	$(call stage,4_pdn,4_pdn.odb,$(FLOW_BUILD)/3_floorplan.stamp flow/pdn.tcl,$(OPENROAD) flow/pdn.tcl)

gpl: pdn
	$(call stage,5_gpl,5_gpl.odb,$(FLOW_BUILD)/4_pdn.stamp flow/gpl.tcl flow/checks.tcl $(SDC),$(OPENROAD) flow/gpl.tcl)

resize: gpl
	$(call stage,6_resize,6_resize.odb,$(FLOW_BUILD)/5_gpl.stamp flow/resize.tcl,$(OPENROAD) flow/resize.tcl)

place: resize
	$(call stage,7_place,7_place.odb,$(FLOW_BUILD)/6_resize.stamp flow/place.tcl flow/checks.tcl $(SDC),$(OPENROAD) flow/place.tcl)

cts_trial: place
	$(call stage,8_cts_trial,8_cts_trial.odb,$(FLOW_BUILD)/7_place.stamp flow/cts_trial.tcl,$(OPENROAD) flow/cts_trial.tcl)

check_floorplan: place
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/7_place.odb

image: place
	openroad -python -no_splash -exit flow/image_dump.py $(FLOW_BUILD)/7_place.odb $(FLOW_BUILD)/7_place_shapes.txt
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/image_render.py $(FLOW_BUILD)/7_place_shapes.txt $(FLOW_BUILD)/7_place.png 900

early: place
	signoff run signoff/$(TOP).toml --early $(FLOW_BUILD)/7_place.odb

clean_flow:
	rm -rf $(FLOW_BUILD)

# OWN CHECKS AND MODELS
model:
	$(MAKE) -C formal model

reset_xcheck:
	scripts/reset_xcheck

occ_sim:
	scripts/occ_sim

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out build/signoff_bench

signoff_function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants --out build/signoff_function
