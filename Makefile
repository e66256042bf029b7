# Joint detector build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci-flow

JD_ROOT := $(CURDIR)
JD_BUILD := build/jd
JD_THREADS ?= 4
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

KIT_DIR := $(JD_BUILD)/kit
SYN_DIR := $(JD_BUILD)/syn
PNR_DIR := $(JD_BUILD)/pnr
STAMPS := $(JD_BUILD)/stamps

CELL_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SLOW_LIB := $(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# The RTL list is design.json's, so that synthesis reads what sign-off reads.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)

# Command lines of the team's tools, and the equivalence target
include tools/tools.mk

# Content stamps
# A step runs again when the hash of its inputs changes or its output is missing,
# whatever the files' dates. $(call stamped,STEP,INPUTS,OUTPUT,COMMAND)
define stamped
	@mkdir -p $(STAMPS)
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-16); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  start=$$(date +%s); \
	  echo "$(1): running"; \
	  $(4); \
	  echo "$$hash" > $(STAMPS)/$(1); \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s" | tee -a $(JD_BUILD)/times.log; \
	fi
endef

.PHONY: kit synth floorplan pdn place cts grt route final eco ci-flow check-flow check-flow-bad check-floorplan \
	early signoff release handoff handoff-check handoff-check-bad image versions clean scan-sim scan-sim-bad

# Run-time kit views
KIT_SOURCES := flow/kit/cell_lists.tcl flow/kit/cell_views.tcl flow/kit/sram_views.tcl flow/kit/layer_rc.tcl flow/kit/layer_rc_fit.tcl \
	$(SLOW_LIB) $(CELL_KIT)/lef/sky130_fd_sc_hd.lef $(SRAM_KIT)/lef/$(SRAM).lef $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib \
	$(CELL_KIT)/techlef/sky130_fd_sc_hd__nom.tlef \
	$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
KIT_VIEWS := $(KIT_DIR)/cells_removed.txt $(KIT_DIR)/cells_clock_only.txt $(KIT_DIR)/dont_use.txt $(KIT_DIR)/sky130_fd_sc_hd.lef \
	$(KIT_DIR)/$(SRAM).lef $(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib $(KIT_DIR)/layer_rc.tcl
kit_command = for script in cell_lists cell_views sram_views layer_rc; do \
	  JD_BUILD=$(JD_BUILD) PDK_ROOT=$(PDK_ROOT) tclsh flow/kit/$$script.tcl; done

kit:
	$(call stamped,kit,$(KIT_SOURCES),$(KIT_DIR)/layer_rc.tcl,$(kit_command))

# Synthesis
synth: kit
	@mkdir -p $(SYN_DIR)
	$(call stamped,synth,$(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(KIT_VIEWS),$(SYN_DIR)/jd.v,$(synth_command))

# Layout stages
# Each stage reads the previous stage's database and writes its own, with a DEF beside it.
STAGE_COMMON := flow/setup.tcl $(SDC_FILES) $(KIT_VIEWS)
stage_command = mkdir -p $(PNR_DIR)/logs && $(call router_command,flow/$(1).tcl,$(PNR_DIR)/logs/$(1).log)

floorplan: synth
	$(call stamped,floorplan,$(SYN_DIR)/jd.v flow/floorplan.tcl flow/scan_swap.tcl $(STAGE_COMMON),$(PNR_DIR)/1_floorplan.odb,$(call stage_command,floorplan))

pdn: floorplan
	$(call stamped,pdn,$(PNR_DIR)/1_floorplan.odb flow/pdn.tcl $(STAGE_COMMON),$(PNR_DIR)/2_pdn.odb,$(call stage_command,pdn))

place: pdn
	$(call stamped,place,$(PNR_DIR)/2_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(STAGE_COMMON),$(PNR_DIR)/3_place.odb,$(call stage_command,place))

cts: place
	$(call stamped,cts,$(PNR_DIR)/3_place.odb flow/cts.tcl $(STAGE_COMMON),$(PNR_DIR)/4_cts.odb,$(call stage_command,cts))

grt: cts
	$(call stamped,grt,$(PNR_DIR)/4_cts.odb flow/grt.tcl $(STAGE_COMMON),$(PNR_DIR)/5_grt.odb,$(call stage_command,grt))

route: grt
	$(call stamped,route,$(PNR_DIR)/5_grt.odb flow/route.tcl $(STAGE_COMMON),$(PNR_DIR)/6_route.odb,$(call stage_command,route))

final: route
	$(call stamped,final,$(PNR_DIR)/6_route.odb flow/final.tcl $(STAGE_COMMON),$(PNR_DIR)/7_final.odb,$(call stage_command,final))

# CI flow checks
# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies, on the placed design in each mode.
CI_DIR := $(JD_BUILD)/ci

check-flow:
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); failed=0; \
	for mode in func shift; do \
	  JD_SDC=constraints/jd_$$mode.sdc $(call router_command,scripts/check_flow.tcl,$(CI_DIR)/check_flow_$$mode.log) || failed=1; \
	  grep -E '^(FAIL|check_flow)' $(CI_DIR)/check_flow_$$mode.log || { echo "check_flow $$mode: no verdict"; failed=1; }; \
	done; \
	echo "check-flow: done in $$(( $$(date +%s) - start )) s" | tee -a $(JD_BUILD)/times.log; \
	exit $$failed

ci-flow: place
	@$(MAKE) --no-print-directory check-flow

# The flow check must reject tests/cases/check_flow_bad for each of its four kinds.
BAD_CASE := tests/cases/check_flow_bad

check-flow-bad: kit
	@mkdir -p $(CI_DIR)
	@if JD_SDC=$(BAD_CASE)/bad.sdc JD_CHECK_DB=$(BAD_CASE)/bad.def \
	  $(call router_command,scripts/check_flow.tcl,$(CI_DIR)/check_flow_bad.log); then \
	  echo "check_flow passed the bad design"; exit 1; \
	fi; \
	grep -q "failed: constraints, macro, supply, timing$$" $(CI_DIR)/check_flow_bad.log \
	  || { grep '^check_flow' $(CI_DIR)/check_flow_bad.log; exit 1; }; \
	echo "check_flow rejects the bad design for all four kinds"

# Floorplan and scan rules on the placed design
check-floorplan:
	python3 scripts/check_floorplan.py --placed $(PNR_DIR)/3_place.def \
	  --entering $(PNR_DIR)/2_pdn.def --setup flow/setup.tcl --kit $(KIT_DIR)

# Scan shift through every chain of the placed netlist
SCAN_DIR ?= $(JD_BUILD)/scan
SCAN_DEF ?= $(PNR_DIR)/3_place.def
scan_sources = tb/models/$(SRAM).sv $(1) scripts/scan_shift/scan_shift_tb.sv

scan-sim: kit
	@mkdir -p $(SCAN_DIR)
	SCAN_DEF=$(SCAN_DEF) SCAN_NETLIST=$(SCAN_DIR)/placed.v \
	  $(call router_command,scripts/scan_shift/write_netlist.tcl,$(SCAN_DIR)/write_netlist.log)
	python3 scripts/scan_shift/trace_chains.py $(SCAN_DIR)/placed.v \
	  --header $(SCAN_DIR)/chains.svh --order $(SCAN_DIR)/chain_order.txt
	@$(call sim_command,$(call scan_sources,$(SCAN_DIR)/placed.v),scan_shift_tb,$(SCAN_DIR),$(SCAN_DIR)/scan_shift.log) \
	  || { grep -v warning $(SCAN_DIR)/scan_shift.log | tail -20; exit 1; }
	@grep -E 'bits compared|SCAN SHIFT' $(SCAN_DIR)/scan_shift.log
	@grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/scan_shift.log

# The shift must fail on tests/cases/scan_bad, two flops of chains 2 and 5 with
# their scan inputs swapped.
SCAN_BAD_DIR = $(SCAN_DIR)/bad

scan-sim-bad: scan-sim
	@mkdir -p $(SCAN_BAD_DIR)
	python3 tests/cases/scan_bad/make_bad.py $(SCAN_DIR)/placed.v $(SCAN_BAD_DIR)/placed.v
	python3 scripts/scan_shift/trace_chains.py $(SCAN_BAD_DIR)/placed.v --header $(SCAN_BAD_DIR)/chains.svh
	@if $(call sim_command,$(call scan_sources,$(SCAN_BAD_DIR)/placed.v),scan_shift_tb,$(SCAN_BAD_DIR),$(SCAN_BAD_DIR)/scan_shift.log); then \
	  echo "the scan shift passed the netlist with swapped scan inputs"; exit 1; \
	fi; \
	grep -q 'SCAN SHIFT FAIL' $(SCAN_BAD_DIR)/scan_shift.log \
	  || { grep -v warning $(SCAN_BAD_DIR)/scan_shift.log | tail -20; exit 1; }; \
	grep -E 'starts at|bits compared' $(SCAN_BAD_DIR)/scan_shift.log; \
	echo "the scan shift rejects the swapped chains"

# Correlation of the estimates with extraction
# The stage databases are copied into a run folder first, because the layout
# stages may be rerun meanwhile. CORR_RUN names the folder, and a folder that
# already holds the databases is used as it is.
CORR_RUN ?= latest
CORR_DIR := $(JD_BUILD)/corr/$(CORR_RUN)
CORR_BAD := $(JD_BUILD)/corr/bad
CORR_CASE := tests/cases/correlation_bad
CORR_STAGES := 3_place 4_cts 5_grt 6_route
CORR_DBS := $(CORR_STAGES:%=$(CORR_DIR)/pnr/%.odb)
corr_kit = JD_BUILD=$(1) PDK_ROOT=$(PDK_ROOT) tclsh flow/kit/layer_rc.tcl > /dev/null
corr_verdict = grep -E "^(PASS|FAIL) $(1):" $(2) || { echo "FAIL $(1): no verdict in $(2)"; false; }

.PHONY: correlate margins correlate-bad

$(CORR_DBS) &:
	mkdir -p $(CORR_DIR)/pnr $(CORR_DIR)/kit
	cp -p $(CORR_STAGES:%=$(PNR_DIR)/%.odb) $(CORR_DIR)/pnr/
	cp -p $(KIT_DIR)/*.txt $(KIT_DIR)/$(SRAM).lef $(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib $(CORR_DIR)/kit/

correlate margins: JD_BUILD = $(CORR_DIR)
correlate-bad: JD_BUILD = $(CORR_BAD)

correlate: $(CORR_DBS)
	@$(call corr_kit,$(CORR_DIR))
	@failed=0; for check in correlate_rc correlate_paths; do \
	  $(call router_command,scripts/$$check.tcl,$(CORR_DIR)/$$check.log) || failed=1; \
	  $(call corr_verdict,$$check,$(CORR_DIR)/$$check.log) || failed=1; \
	done; exit $$failed

margins: $(CORR_DBS)
	@$(call corr_kit,$(CORR_DIR))
	@for stage in $(CORR_STAGES); do \
	  JD_STAGE=$$stage $(call router_command,scripts/stage_margins.tcl,$(CORR_DIR)/stage_margins_$$stage.log) \
	    || { grep -h '^FAIL' $(CORR_DIR)/stage_margins_$$stage.log; echo "FAIL stage_margins: $$stage not timed"; exit 1; }; \
	done
	@failed=0; JD_STAGE=compare $(call router_command,scripts/stage_margins.tcl,$(CORR_DIR)/stage_margins.log) || failed=1; \
	$(call corr_verdict,stage_margins,$(CORR_DIR)/stage_margins.log) || failed=1; exit $$failed

# Every check must fail on the bad case: an RC fit at half the values, and
# margins of zero. The margin check reuses the slack tables of make margins.
correlate-bad: $(CORR_DBS)
	rm -rf $(CORR_BAD) && mkdir -p $(CORR_BAD)/correlation
	ln -s $(abspath $(CORR_DIR)/pnr) $(CORR_BAD)/pnr
	cp -rp $(CORR_DIR)/kit $(CORR_BAD)/
	@JD_RC_FIT=$(CORR_CASE)/layer_rc_fit.tcl $(call corr_kit,$(CORR_BAD))
	cp -p $(CORR_DIR)/correlation/slack_*.txt $(CORR_BAD)/correlation/
	@for check in correlate_rc correlate_paths; do \
	  if $(call router_command,scripts/$$check.tcl,$(CORR_BAD)/$$check.log); then \
	    echo "$$check passed the bad case"; exit 1; \
	  fi; \
	  grep "^FAIL $$check:" $(CORR_BAD)/$$check.log || { echo "$$check gave no verdict on the bad case"; exit 1; }; \
	done
	@if JD_STAGE=compare JD_MARGINS=$(CORR_CASE)/margins.tcl \
	  $(call router_command,scripts/stage_margins.tcl,$(CORR_BAD)/stage_margins.log); then \
	  echo "stage_margins passed the bad case"; exit 1; \
	fi; \
	grep "^FAIL stage_margins:.*over its margin" $(CORR_BAD)/stage_margins.log \
	  || { echo "stage_margins failed the bad case for another reason"; exit 1; }
	@echo "correlate-bad: all three checks reject the bad case"

EARLY_DEF ?= $(PNR_DIR)/3_place.def

early:
	@start=$$(date +%s); \
	signoff run signoff/jd.toml --early $(EARLY_DEF); status=$$?; \
	echo "early: done in $$(( $$(date +%s) - start )) s" | tee -a $(JD_BUILD)/times.log; \
	exit $$status

# ECO on the routed database, then the merged GDS
PYTHON_EXE ?= python3
gds_command = PDK_ROOT=$(PDK_ROOT) $(PYTHON_EXE) flow/merge_gds.py $(PNR_DIR)/8_eco.def $(PNR_DIR)/jd.gds $(KIT_DIR)

eco: final
	$(call stamped,eco,$(PNR_DIR)/7_final.odb flow/eco.tcl $(STAGE_COMMON),$(PNR_DIR)/8_eco.odb,$(call stage_command,eco))
	$(call stamped,gds,$(PNR_DIR)/8_eco.def flow/merge_gds.py $(KIT_VIEWS),$(PNR_DIR)/jd.gds,$(gds_command))

# Sign-off of the whole block, then the project's own checks: the floorplan
# rules, the correlation and stage margins on a fresh copy of the stages, the
# equivalence of the ECO netlist with the RTL, the scan shift through the final
# netlist, the four-state reset check, and the hand-off views read back. Each
# check that has a bad case runs it too.
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv, after a change that moves the figures
SIGNOFF_FLAGS ?=

signoff: eco
	@start=$$(date +%s); status=0; \
	signoff run signoff/jd.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=$$?; \
	echo "signoff: done in $$(( $$(date +%s) - start )) s" | tee -a $(JD_BUILD)/times.log; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	rm -rf $(JD_BUILD)/corr/release; \
	for check in correlate margins correlate-bad; do \
	  $(MAKE) --no-print-directory CORR_RUN=release $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory equiv EQ_DB=$(PNR_DIR)/8_eco.odb || status=1; \
	for check in scan-sim-bad xcheck xcheck-bad handoff handoff-check-bad; do \
	  $(MAKE) --no-print-directory SCAN_DEF=$(PNR_DIR)/8_eco.def $$check || status=1; \
	done; \
	exit $$status

# The release run: the whole sign-off with its figures recorded, the project's
# own checks, and then sign-off's release bars in a folder of their own, so
# that the reports of the first run and the extraction that the hand-off
# views came from stay as they were.
RELEASE_DIR := build/signoff/jd-release

release:
	@status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record || status=1; \
	start=$$(date +%s); \
	signoff run signoff/jd.toml -j $(SIGNOFF_JOBS) --release --out $(RELEASE_DIR) || status=1; \
	echo "release: done in $$(( $$(date +%s) - start )) s" | tee -a $(JD_BUILD)/times.log; \
	exit $$status

# Hand-off views
# They are built from the last sign-off run's own extraction, so make signoff
# must have run on the same layout. Each corner's Liberty is written in a
# session of its own, because a session with several corners gives every view
# the slow corner's clock latency.
HANDOFF_DIR := $(JD_BUILD)/handoff
SIGNOFF_DIR ?= build/signoff/jd
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SPEF := $(HANDOFF_CORNERS:%=$(SIGNOFF_DIR)/parasitics/%.spef)
handoff_env = JD_HANDOFF_PARASITICS=$(SIGNOFF_DIR)/parasitics
handoff_command = rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR) $(PNR_DIR)/logs && \
	$(handoff_env) $(call router_command,flow/handoff.tcl,$(PNR_DIR)/logs/handoff.log) && \
	for corner in ss tt ff; do \
	  $(handoff_env) JD_HANDOFF_CORNER=$$corner $(call router_command,flow/handoff.tcl,$(PNR_DIR)/logs/handoff_$$corner.log); \
	done && \
	python3 scripts/scan_shift/trace_chains.py $(HANDOFF_DIR)/jd.v --order $(HANDOFF_DIR)/jd_scan_chains.txt

handoff: eco
	@ls $(HANDOFF_SPEF) > /dev/null || { echo "handoff: no sign-off extraction in $(SIGNOFF_DIR), run make signoff first"; exit 1; }
	$(call stamped,handoff,$(PNR_DIR)/8_eco.odb $(PNR_DIR)/jd.gds $(HANDOFF_SPEF) flow/handoff.tcl scripts/scan_shift/trace_chains.py $(STAGE_COMMON),$(HANDOFF_DIR)/jd_scan_chains.txt,$(handoff_command))
	@ls $(HANDOFF_DIR)

# Read-back of the hand-off views
# The abstract is held to the routed DEF. Each Liberty is timed as a cell in a
# test top, with the block's constraints, and its port slacks are compared
# with sign-off's own, and its pin capacitance with the block's SPEF.
HANDOFF_CHECK_DIR := $(JD_BUILD)/handoff_check
handoff_check_run = JD_HANDOFF_CORNER=$(1) JD_CHECK_DESIGN=$(2) JD_SIGNOFF=$(SIGNOFF_DIR) $(3) \
	$(call router_command,scripts/handoff_check.tcl,$(HANDOFF_CHECK_DIR)/$(4).log)

handoff-check:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	python3 scripts/check_lef.py --lef $(HANDOFF_DIR)/jd.lef --def $(PNR_DIR)/8_eco.def
	@for corner in ss tt ff; do \
	  for design in block top; do \
	    $(call handoff_check_run,$$corner,$$design,,$${corner}_$$design) \
	      || { grep -h -E '^(FAIL|Error)' $(HANDOFF_CHECK_DIR)/$${corner}_$$design.log; exit 1; }; \
	  done; \
	done
	python3 scripts/handoff_compare.py --check-dir $(HANDOFF_CHECK_DIR) --signoff-dir $(SIGNOFF_DIR) ss tt ff \
	  | tee $(HANDOFF_CHECK_DIR)/compare.txt

# Both checks must fail on tests/cases/handoff_bad: a slow-corner view whose
# setup arc of sym_tready is 0.2 ns longer, and an abstract with met5 blocked
# and one pin moved.
HANDOFF_BAD_DIR := $(HANDOFF_CHECK_DIR)/bad

handoff-check-bad: handoff-check
	@mkdir -p $(HANDOFF_BAD_DIR)
	python3 tests/cases/handoff_bad/make_bad.py --lib $(HANDOFF_DIR)/jd_ss_100C_1v60.lib \
	  --lef $(HANDOFF_DIR)/jd.lef --out $(HANDOFF_BAD_DIR)
	@if python3 scripts/check_lef.py --lef $(HANDOFF_BAD_DIR)/jd.lef --def $(PNR_DIR)/8_eco.def \
	  > $(HANDOFF_BAD_DIR)/check_lef.txt; then \
	  echo "check_lef passed the bad abstract"; exit 1; \
	fi; \
	cat $(HANDOFF_BAD_DIR)/check_lef.txt
	@$(call handoff_check_run,ss,top,JD_CHECK_NAME=bad JD_HANDOFF_LIB=$(HANDOFF_BAD_DIR)/jd_ss_100C_1v60.lib,bad/ss_top)
	@if python3 scripts/handoff_compare.py --check-dir $(HANDOFF_CHECK_DIR) --signoff-dir $(SIGNOFF_DIR) \
	  --name bad ss > $(HANDOFF_BAD_DIR)/compare.txt; then \
	  echo "handoff_check passed the view with the longer setup arc"; exit 1; \
	fi; \
	grep -E 'OVER|FAIL' $(HANDOFF_BAD_DIR)/compare.txt; \
	echo "handoff-check-bad: both checks reject the bad views"

# Layout picture and global-route congestion map for the documents
image: eco
	@mkdir -p doc/images
	JD_ROOT=$(JD_ROOT) JD_BUILD=$(JD_BUILD) PDK_ROOT=$(PDK_ROOT) JD_DEF=$(PNR_DIR)/8_eco.def \
	  JD_IMAGE=doc/images/jd_final.png JD_IMAGE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -log $(PNR_DIR)/logs/image.log scripts/layout_image.tcl > /dev/null
	python3 scripts/congestion_image.py --report $(PNR_DIR)/reports/5_grt_congestion.rpt \
	  --def $(PNR_DIR)/5_grt.def --lef $(KIT_DIR)/$(SRAM).lef --out doc/images/jd_grt_congestion.png
	@ls -l doc/images/jd_final.png doc/images/jd_grt_congestion.png

versions:
	@$(tool_versions)

clean:
	rm -rf $(JD_BUILD)
