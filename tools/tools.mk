# Command lines of the team's tools, included by the Makefile

SYNTH_THREADS ?= 4

tool_env = JD_ROOT=$(JD_ROOT) JD_BUILD=$(JD_BUILD) PDK_ROOT=$(PDK_ROOT)

# Synthesis, then a second run that keeps the units for cell counts
synth_env = $(tool_env) JD_THREADS=$(SYNTH_THREADS) JD_RTL="$(RTL_FILES)"
synth_command = $(synth_env) gatesyn tools/synth.tcl > $(JD_BUILD)/syn/synth.log 2>&1 \
	  || { tail -20 $(JD_BUILD)/syn/synth.log; exit 1; }; \
	$(synth_env) gatesyn tools/synth.tcl units > $(JD_BUILD)/syn/synth_units.log 2>&1 \
	  || { tail -20 $(JD_BUILD)/syn/synth_units.log; exit 1; }

# OpenROAD Tcl: $(call router_command,SCRIPT,LOG)
router_command = $(tool_env) JD_THREADS=$(JD_THREADS) \
	laypnr -no_init -no_splash -exit -threads $(JD_THREADS) -log $(2) $(1) > /dev/null

# Equivalence of the placed netlist against the RTL
# The checker refuses links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
EQ_DIR = $(JD_BUILD)/eq
EQ_BUDGET_S ?= 1200
equiv_command = rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in && \
	$(tool_env) JD_THREADS=$(JD_THREADS) JD_NETLIST_DB=$(EQ_DB) \
	laypnr -no_init -no_splash -exit -log $(EQ_DIR)/netlist.log tools/eq_netlist.tcl > /dev/null && \
	gatesyn ref --top jd --lib $(SLOW_LIB) --lib $(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib \
	  --remove-port scan_out --findings $(EQ_DIR)/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQ_DIR)/ref.log 2>&1 && \
	tclsh tools/eq_job.tcl $(EQ_DIR) $(SLOW_LIB) $(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib \
	  $(JD_BUILD)/syn/stages $(EQ_BUDGET_S) $(JD_THREADS) && \
	( cd $$(readlink -f $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1 ) || { tail -5 $(EQ_DIR)/eqcheck.log; exit 1; }

# The placed netlist of the CI flow, or another database by EQ_DB
EQ_DB ?= $(PNR_DIR)/3_place.odb

.PHONY: equiv
equiv:
	$(call stamped,equiv,$(EQ_DB) $(RTL_FILES) tools/eq_job.tcl tools/eq_netlist.tcl,$(EQ_DIR)/eqcheck.log,$(equiv_command))

# Versions, for the record in tools/README.rst
tool_versions = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# Four-state simulation with the kit's cell models
# $(call sim_command,SOURCES,TOP,INCLUDE_DIR,LOG) exits nonzero on $error.
SIM_THREADS ?= 3
CELL_VERILOG = $(CELL_KIT)/verilog
sim_command = poppy sim -DFUNCTIONAL -DUNIT_DELAY= -v $(CELL_VERILOG)/primitives.v \
	-v $(CELL_VERILOG)/sky130_fd_sc_hd.v -I $(3) $(1) --top $(2) --threads $(SIM_THREADS) -nospecify \
	> $(4) 2>&1

# No control output unknown after reset
XCHECK_DIR ?= $(JD_BUILD)/xcheck
XCHECK_SOURCES = tb/models/$(SRAM).sv $(1) tb/jd_reset_x_tb.sv

.PHONY: xcheck xcheck-bad
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@$(call sim_command,$(call XCHECK_SOURCES,$(RTL_FILES)),jd_reset_x_tb,rtl,$(XCHECK_DIR)/xcheck.log) \
	  || { grep -v warning $(XCHECK_DIR)/xcheck.log | tail -8; exit 1; }
	@grep -E 'after reset with|RESET X CHECK' $(XCHECK_DIR)/xcheck.log
	@grep -q '^RESET X CHECK PASS' $(XCHECK_DIR)/xcheck.log

# The check must reject an RTL copy whose sym_tvalid flop is not reset.
XCHECK_BAD_RTL = $(addprefix $(XCHECK_DIR)/bad_rtl/,$(notdir $(RTL_FILES)))

xcheck-bad:
	@mkdir -p $(XCHECK_DIR)
	@python3 tests/cases/xcheck_bad/make_bad.py $(XCHECK_DIR)/bad_rtl
	@if $(call sim_command,$(call XCHECK_SOURCES,$(XCHECK_BAD_RTL)),jd_reset_x_tb,rtl,$(XCHECK_DIR)/xcheck_bad.log); then \
	  echo "xcheck passed the RTL copy without the sym_tvalid reset"; exit 1; \
	fi; \
	grep -q 'RESET X CHECK FAIL' $(XCHECK_DIR)/xcheck_bad.log \
	  || { grep -v warning $(XCHECK_DIR)/xcheck_bad.log | tail -8; exit 1; }; \
	grep -m 1 'unknown control output' $(XCHECK_DIR)/xcheck_bad.log; \
	echo "xcheck rejects the RTL copy without the sym_tvalid reset"

# Every bench run in the four-state simulator, on the RTL, the macro model and
# the kit's model of the clock gate cell
# The runs are design.json's; each must print its pass line and exit 0.
BENCH_SIM_DIR ?= $(JD_BUILD)/bench-sim
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: bench-sim
bench-sim:
	@mkdir -p $(BENCH_SIM_DIR)/cache
	@failed=0; for run in $(BENCH_RUNS); do \
	  start=$$(date +%s); \
	  if poppy sim -DFUNCTIONAL -DUNIT_DELAY= -v $(CELL_VERILOG)/primitives.v -v $(CELL_VERILOG)/sky130_fd_sc_hd.v \
	       tb/models/$(SRAM).sv $(RTL_FILES) tb/jd_tb.sv --top jd_tb +test=$$run \
	       --threads $(SIM_THREADS) --cache $(BENCH_SIM_DIR)/cache > $(BENCH_SIM_DIR)/$$run.log 2>&1 \
	     && grep -q '^BENCH PASS' $(BENCH_SIM_DIR)/$$run.log; then \
	    echo "bench-sim $$run: pass in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "bench-sim $$run: FAIL ($(BENCH_SIM_DIR)/$$run.log)"; failed=1; \
	  fi; \
	done; exit $$failed

# Equivalence of an RTL copy with one change against the RTL
# MUTANT names a patch in tests/cases/mutants/. Without MUTANT_UNIT the copy goes
# through the block's synthesis script, so that registers keep their names, and
# the job is the netlist check's. With MUTANT_UNIT only that unit is synthesized
# and proved from a reset of its rst_n, which settles the block as well when the
# change lies inside the unit. Exit 0 means no output can tell the copy apart.
MUTANT ?= survivor_11
MUTANT_UNIT ?=
MUTANT_BUILD = $(JD_BUILD)/mutant-eq/$(MUTANT)
MUTANT_RTL = $(addprefix $(MUTANT_BUILD)/copy/,$(RTL_FILES))
MUTANT_TOP = $(if $(MUTANT_UNIT),$(MUTANT_UNIT),jd)
MUTANT_LIBS = --lib $(SLOW_LIB) --lib $(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib
mutant_synth_env = JD_ROOT=$(JD_ROOT) JD_BUILD=$(MUTANT_BUILD) PDK_ROOT=$(PDK_ROOT) \
	JD_THREADS=$(SYNTH_THREADS) JD_RTL="$(MUTANT_RTL)"

ifeq ($(MUTANT_UNIT),)
mutant_synth = $(mutant_synth_env) gatesyn tools/synth.tcl > $(MUTANT_BUILD)/synth.log 2>&1 && \
	cp $(MUTANT_BUILD)/syn/jd.v $(MUTANT_BUILD)/eq/in/net.v
mutant_job = tclsh tools/eq_job.tcl $(MUTANT_BUILD)/eq $(SLOW_LIB) $(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib \
	$(MUTANT_BUILD)/syn/stages $(EQ_BUDGET_S) $(JD_THREADS)
else
mutant_synth = gatesyn --top $(MUTANT_UNIT) $(MUTANT_LIBS) --threads $(SYNTH_THREADS) --same-polarity \
	--stages $(MUTANT_BUILD)/eq/in/stages -o $(MUTANT_BUILD)/eq/in/net.v $(MUTANT_RTL) > $(MUTANT_BUILD)/synth.log 2>&1
mutant_job = tclsh tools/eq_unit_job.tcl $(MUTANT_BUILD)/eq $(MUTANT_UNIT) $(SLOW_LIB) $(EQ_BUDGET_S) $(JD_THREADS)
endif

.PHONY: equiv-mutant
equiv-mutant: kit
	@rm -rf $(MUTANT_BUILD) && mkdir -p $(MUTANT_BUILD)/copy $(MUTANT_BUILD)/eq/in
	@cp -r rtl $(MUTANT_BUILD)/copy/ && cp -r $(KIT_DIR) $(MUTANT_BUILD)/kit
	@patch -s -p0 -d $(MUTANT_BUILD)/copy < tests/cases/mutants/$(MUTANT).patch
	@$(mutant_synth) || { tail -5 $(MUTANT_BUILD)/synth.log; exit 1; }
	@gatesyn ref --top $(MUTANT_TOP) $(MUTANT_LIBS) --findings $(MUTANT_BUILD)/eq/findings.txt \
	  -o $(MUTANT_BUILD)/eq/in/ref.v $(RTL_FILES) > $(MUTANT_BUILD)/eq/ref.log 2>&1 \
	  || { tail -5 $(MUTANT_BUILD)/eq/ref.log; exit 1; }
	@$(mutant_job)
	@cd $$(readlink -f $(MUTANT_BUILD)/eq) && status=0 && { eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; } && \
	  grep -m 1 'Verdict' eqcheck.log | sed 's/^.*Verdict/Verdict/' | cut -c1-200; exit $$status

# Units against the frozen release, at one ROT_CELLS on both sides
# The unit is synthesized from a copy of rtl/ with its replay inputs tied low and
# its new outputs made internal (scripts/frozen_copy.py), and proved against the
# reference of FROZEN_COMMIT from a reset of its rst_n. FROZEN_RUNS lists
# unit:ROT_CELLS, and equiv-frozen-bad must see each unit's patch in
# tests/cases/frozen_bad rejected with exit 1.
FROZEN_COMMIT ?= a3d6f5e
FROZEN_RUNS ?= jd_rot_cell:3 jd_array:3 jd_array:2 jd_backsub:3
FROZEN_BAD_RUNS ?= jd_rot_cell:3 jd_array:3 jd_array:2 jd_backsub:3
FROZEN_DIR ?= $(JD_BUILD)/frozen-eq

# $(call frozen_proof,UNIT,ROT_CELLS,FOLDER,PATCH) leaves eqcheck's exit and seconds in FOLDER/status.
frozen_proof = rm -rf $(3) && mkdir -p $(3)/old $(3)/new $(3)/eq/in && \
	git archive $(FROZEN_COMMIT) rtl | tar -x -C $(3)/old && cp -r rtl $(3)/new/ && \
	$(if $(4),patch -s -p0 -d $(3)/new < $(4) &&) \
	python3 scripts/frozen_copy.py $(3)/old/rtl --rot-cells $(2) && \
	python3 scripts/frozen_copy.py $(3)/new/rtl --rot-cells $(2) --unit $(1) && \
	gatesyn --top $(1) $(MUTANT_LIBS) --threads $(SYNTH_THREADS) --same-polarity \
	  --stages $(3)/eq/in/stages -o $(3)/eq/in/net.v $(addprefix $(3)/new/,$(RTL_FILES)) > $(3)/synth.log 2>&1 && \
	gatesyn ref --top $(1) $(MUTANT_LIBS) --findings $(3)/eq/findings.txt \
	  -o $(3)/eq/in/ref.v $(addprefix $(3)/old/,$(RTL_FILES)) > $(3)/eq/ref.log 2>&1 && \
	tclsh tools/eq_unit_job.tcl $(3)/eq $(1) $(SLOW_LIB) $(EQ_BUDGET_S) $(JD_THREADS) && \
	( cd $$(readlink -f $(3)/eq) && start=$$(date +%s) && status=0 && \
	  { eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; } && \
	  echo "$$status $$(( $$(date +%s) - start ))" > ../status )

# $(call frozen_runs,RUNS,FOLDER_SUFFIX,PATCH_FOLDER,EXPECTED_EXIT)
frozen_runs = failed=0; for run in $(1); do \
	  unit=$${run%:*}; cells=$${run\#*:}; folder=$(FROZEN_DIR)/$$unit-r$$cells$(2); \
	  $(call frozen_proof,$$unit,$$cells,$$folder,$(if $(3),$(3)/$$unit.patch)) \
	    || { echo "$$unit-r$$cells$(2): no verdict ($$folder)"; failed=1; continue; }; \
	  read -r status seconds < $$folder/status; \
	  echo "$$unit-r$$cells$(2): $$(grep -m 1 -o 'Verdict: [^:]*' $$folder/eq/eqcheck.log), $$seconds s"; \
	  [ "$$status" = $(4) ] || failed=1; \
	done; exit $$failed

.PHONY: equiv-frozen equiv-frozen-bad
equiv-frozen: kit
	@$(call frozen_runs,$(FROZEN_RUNS),,,0)

equiv-frozen-bad: kit
	@$(call frozen_runs,$(FROZEN_BAD_RUNS),-bad,tests/cases/frozen_bad,1)

# The unit-keeping run at several seeds, for cell counts by block
# RTL_FILES may name another checkout of the RTL, so that two versions compare.
UNITS_DIR ?= $(JD_BUILD)/units
UNITS_SEEDS ?= 0 1 2 3

.PHONY: units-seeds
units-seeds: kit
	@for seed in $(UNITS_SEEDS); do \
	  run=$(UNITS_DIR)/seed$$seed; \
	  mkdir -p $$run/syn/reports && ln -sfn $(abspath $(KIT_DIR)) $$run/kit; \
	  $(tool_env) JD_BUILD=$$run JD_THREADS=$(SYNTH_THREADS) JD_SEED=$$seed JD_RTL="$(RTL_FILES)" \
	    gatesyn tools/synth.tcl units > $$run/syn/synth_units.log 2>&1 \
	    || { tail -20 $$run/syn/synth_units.log; exit 1; }; \
	  grep -h 'Note: \[FLOW-040\]' $$run/syn/synth_units.log | sed "s/^/seed $$seed: /"; \
	done

# Port checks of the two-lane walk and the rotation store: every bench run
# passes with the checks of tests/follow on the RTL, and the workload run fails
# with the expected message on each broken copy in tests/cases/follow_bad
FOLLOW_DIR ?= $(JD_BUILD)/follow
follow_sources = tb/models/$(SRAM).sv $(addprefix $(1)/,$(RTL_FILES)) tb/jd_tb.sv tests/follow/jd_follow_tb.sv +test=$(2)

.PHONY: follow-check follow-check-bad
follow-check:
	@rm -rf $(FOLLOW_DIR)/good && mkdir -p $(FOLLOW_DIR)/good && cp -r rtl $(FOLLOW_DIR)/good/
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(call sim_command,$(call follow_sources,$(FOLLOW_DIR)/good,$$run),jd_follow_tb,rtl,$(FOLLOW_DIR)/good/$$run.log) || true; \
	  if grep -q '^BENCH PASS' $(FOLLOW_DIR)/good/$$run.log; then echo "follow checks pass in $$run"; \
	  else echo "follow checks FAIL in $$run ($(FOLLOW_DIR)/good/$$run.log)"; failed=1; fi; \
	done; exit $$failed

follow-check-bad:
	@failed=0; while read -r name message; do \
	  rm -rf $(FOLLOW_DIR)/$$name && mkdir -p $(FOLLOW_DIR)/$$name && cp -r rtl $(FOLLOW_DIR)/$$name/ && \
	  patch -s -p1 -d $(FOLLOW_DIR)/$$name < tests/cases/follow_bad/$$name.patch || { failed=1; continue; }; \
	  $(call sim_command,$(call follow_sources,$(FOLLOW_DIR)/$$name,workload),jd_follow_tb,rtl,$(FOLLOW_DIR)/$$name.log) || true; \
	  if grep -q "BENCH FAIL at cycle [0-9]*: .*$$message" $(FOLLOW_DIR)/$$name.log; then \
	    echo "follow checks reject $$name: $$(grep -m 1 'BENCH FAIL at' $(FOLLOW_DIR)/$$name.log)"; \
	  else \
	    echo "follow checks miss $$name"; failed=1; \
	  fi; \
	done < tests/cases/follow_bad/expect.txt; exit $$failed

# Late responses: the workload run on a copy of the testbench whose response
# deadline is moved later by the cycles on each line of LATE_EXPECT, each held
# to the outcome that the line names (see tests/cases/late_response)
LATE_DIR ?= $(JD_BUILD)/late
LATE_EXPECT ?= tests/cases/late_response/expect.txt
late_sources = tb/models/$(SRAM).sv $(RTL_FILES) $(1)/jd_tb.sv +test=workload

.PHONY: late-response late-response-bad
late-response:
	@failed=0; while read -r late verdict message; do \
	  dir=$(LATE_DIR)/$$late; rm -rf $$dir && mkdir -p $$dir; \
	  sed "s/localparam int RESPONSE_DEADLINE = 8000;/localparam int RESPONSE_DEADLINE = $$((8000 + late));/" \
	    tb/jd_tb.sv > $$dir/jd_tb.sv; \
	  if ! grep -q "RESPONSE_DEADLINE = $$((8000 + late));" $$dir/jd_tb.sv; then \
	    echo "late-response $$late: the deadline was not found in tb/jd_tb.sv"; failed=1; continue; fi; \
	  $(call sim_command,$(call late_sources,$$dir),jd_tb,tb,$$dir/workload.log) || true; \
	  first=$$(grep -m 1 -E '^BENCH (PASS|FAIL)' $$dir/workload.log); \
	  if [ "$$verdict" = pass ] && [ "$$first" = "BENCH PASS" ]; then \
	    echo "late-response $$late cycles: pass, $$(grep -m 1 '^FIGURE slot_cycles' $$dir/workload.log)"; \
	  elif [ "$$verdict" = fail ] && echo "$$first" | grep -q "^BENCH FAIL at cycle [0-9]*: $$message"; then \
	    echo "late-response $$late cycles: fails as expected: $$first"; \
	  else \
	    echo "late-response $$late cycles: expected $$verdict $$message, got: $${first:-no verdict} ($$dir/workload.log)"; failed=1; \
	  fi; \
	done < $(LATE_EXPECT); exit $$failed

late-response-bad:
	@if $(MAKE) --no-print-directory late-response LATE_EXPECT=tests/cases/late_response/bad.txt LATE_DIR=$(LATE_DIR)/bad; then \
	  echo "late-response passed the wrong expectation"; exit 1; \
	else echo "late-response rejects the wrong expectation"; fi

# One late response: the late_drop case on the late-drop bench, the testbench
# with the test of tests/late_drop, which expects the slots and DROP_COUNT that
# the schedule model gives in the case's late.hex. The committed bench must
# match what its generator writes from the testbench now. The plan bad.hex
# keeps every slot, and the run must fail on DROP_COUNT.
LATE_DROP_DIR ?= $(JD_BUILD)/late-drop
LATE_DROP_BENCH = tests/late_drop/jd_late_drop_tb.sv
LATE_DROP_BAD = DROP_COUNT after slot 2's chips reads 00000001, expected 00000000
late_drop_sources = tb/models/$(SRAM).sv $(RTL_FILES) $(LATE_DROP_BENCH) +test=late_drop $(1)
late_drop_copy = mkdir -p $(LATE_DROP_DIR) && \
	python3 tests/late_drop/make_bench.py $(LATE_DROP_DIR)/jd_late_drop_tb.sv && \
	cmp -s $(LATE_DROP_DIR)/jd_late_drop_tb.sv $(LATE_DROP_BENCH) \
	  || { echo "late-drop: $(LATE_DROP_BENCH) is not what tests/late_drop/make_bench.py writes"; exit 1; }

.PHONY: late-drop late-drop-bad
late-drop:
	@$(late_drop_copy)
	@$(call sim_command,$(call late_drop_sources,),jd_late_drop_tb,tests/late_drop,$(LATE_DROP_DIR)/late_drop.log) || true
	@first=$$(grep -m 1 -E '^BENCH (PASS|FAIL)' $(LATE_DROP_DIR)/late_drop.log); \
	if [ "$$first" = "BENCH PASS" ]; then \
	  echo "late-drop: pass, $$(grep -m 1 '^late plan' $(LATE_DROP_DIR)/late_drop.log)"; \
	else \
	  echo "late-drop: $${first:-no verdict} ($(LATE_DROP_DIR)/late_drop.log)"; exit 1; \
	fi

late-drop-bad:
	@$(late_drop_copy)
	@$(call sim_command,$(call late_drop_sources,+late_plan=tests/cases/late_drop/bad.hex),jd_late_drop_tb,tests/late_drop,$(LATE_DROP_DIR)/late_drop_bad.log) || true
	@first=$$(grep -m 1 -E '^BENCH (PASS|FAIL)' $(LATE_DROP_DIR)/late_drop_bad.log); \
	if echo "$$first" | grep -q "^BENCH FAIL at cycle [0-9]*: $(LATE_DROP_BAD)"; then \
	  echo "late-drop rejects the plan without the drop: $$first"; \
	else \
	  echo "late-drop-bad: expected $(LATE_DROP_BAD), got: $${first:-no verdict} ($(LATE_DROP_DIR)/late_drop_bad.log)"; exit 1; \
	fi

# Replay schedule at its port limits: runs on the limits bench, the testbench
# with the tests of tests/replay_limits, each held to the outcome on its line
# of LIMITS_EXPECT (see tests/cases/replay_limits). A line may name a patch,
# which is applied to a copy of the RTL. Runs go two at a time, each on two
# threads. The committed bench must match what its generator writes now.
LIMITS_DIR ?= $(JD_BUILD)/replay-limits
LIMITS_EXPECT ?= tests/cases/replay_limits/expect.txt
LIMITS_BENCH = tests/replay_limits/jd_replay_limits_tb.sv
LIMITS_RUNS = $(shell cut -d '|' -f 1 $(LIMITS_EXPECT))
limits_copy = mkdir -p $(LIMITS_DIR) && \
	python3 tests/replay_limits/make_bench.py $(LIMITS_DIR)/jd_replay_limits_tb.sv && \
	cmp -s $(LIMITS_DIR)/jd_replay_limits_tb.sv $(LIMITS_BENCH) \
	  || { echo "replay-limits: $(LIMITS_BENCH) is not what tests/replay_limits/make_bench.py writes"; exit 1; }

.PHONY: replay-limits replay-limits-bad
replay-limits:
	@$(limits_copy)
	@rm -f $(LIMITS_DIR)/*.verdict
	@$(MAKE) --no-print-directory -k -j 2 LIMITS_DIR=$(LIMITS_DIR) LIMITS_EXPECT=$(LIMITS_EXPECT) \
	  $(addprefix $(LIMITS_DIR)/,$(addsuffix .verdict,$(LIMITS_RUNS))) > /dev/null 2>&1 || true
	@failed=0; for run in $(LIMITS_RUNS); do \
	  if [ ! -f $(LIMITS_DIR)/$$run.verdict ]; then echo "replay-limits $$run: no verdict"; failed=1; \
	  else cat $(LIMITS_DIR)/$$run.verdict; grep -q ': expected ' $(LIMITS_DIR)/$$run.verdict && failed=1; fi; \
	done; exit $$failed

$(LIMITS_DIR)/%.verdict: SIM_THREADS = 2
$(LIMITS_DIR)/%.verdict:
	@grep "^$*|" $(LIMITS_EXPECT) | { IFS='|' read -r name patch args verdict message; \
	  dir=$(LIMITS_DIR)/$$name; rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/; \
	  if [ "$$patch" != - ] && ! patch -s -p1 -d $$dir < tests/cases/replay_limits/$$patch; then \
	    echo "replay-limits $$name: expected $$verdict, but $$patch does not apply" > $@; exit 0; fi; \
	  $(call sim_command,tb/models/$(SRAM).sv $(addprefix $$dir/,$(RTL_FILES)) $(LIMITS_BENCH) $$args,jd_replay_limits_tb,tests/replay_limits,$$dir/run.log) || true; \
	  first=$$(grep -m 1 -E '^BENCH (PASS|FAIL)' $$dir/run.log); \
	  if [ "$$verdict" = pass ] && [ "$$first" = "BENCH PASS" ]; then \
	    echo "replay-limits $$name: pass, $$(grep '^FIGURE' $$dir/run.log | cut -d ' ' -f 2- | paste -sd ';')"; \
	  elif [ "$$verdict" = fail ] && echo "$$first" | grep -q "^BENCH FAIL at cycle [0-9]*: $$message"; then \
	    echo "replay-limits $$name: fails as expected: $$first"; \
	  else \
	    echo "replay-limits $$name: expected $$verdict $$message, got: $${first:-no verdict} ($$dir/run.log)"; \
	  fi > $@; }

replay-limits-bad:
	@if $(MAKE) --no-print-directory replay-limits LIMITS_EXPECT=tests/cases/replay_limits/bad.txt \
	     LIMITS_DIR=$(LIMITS_DIR)/bad; then \
	  echo "replay-limits passed the wrong expectations"; exit 1; \
	else echo "replay-limits rejects the wrong expectations"; fi

# Slot and response pairing after drops: each case of PAIRING_LIST on the
# pairing bench, the testbench with the test of tests/pairing, one line a case.
# A case passes on its pass line alone. A fail line, the bench's watchdog, a
# crash or a run past PAIRING_TIMEOUT seconds fails it. PAIRING_CASES picks
# cases by name, and the cases run one after another on two threads, builds
# included. The committed bench must match what its generator writes now.
PAIRING_DIR ?= $(JD_BUILD)/pairing
PAIRING_LIST = tests/cases/pairing/cases.txt
PAIRING_BENCH = tests/pairing/jd_pairing_tb.sv
PAIRING_CASES ?= $(shell cut -d '|' -f 1 $(PAIRING_LIST))
PAIRING_TIMEOUT ?= 600
pairing_sources = --build-threads $(SIM_THREADS) tb/models/$(SRAM).sv $(RTL_FILES) $(PAIRING_BENCH) +test=pairing $(1)

.PHONY: pairing
pairing: SIM_THREADS = 2
pairing:
	@mkdir -p $(PAIRING_DIR) && python3 tests/pairing/make_bench.py $(PAIRING_DIR)/jd_pairing_tb.sv
	@cmp -s $(PAIRING_DIR)/jd_pairing_tb.sv $(PAIRING_BENCH) \
	  || { echo "pairing: $(PAIRING_BENCH) is not what tests/pairing/make_bench.py writes"; exit 1; }
	@failed=0; for name in $(PAIRING_CASES); do \
	  args=$$(grep "^$$name|" $(PAIRING_LIST) | cut -d "|" -f 2 || true); \
	  if [ -z "$$args" ]; then echo "pairing $$name: FAIL, not a case of $(PAIRING_LIST)"; failed=1; continue; fi; \
	  dir=$(PAIRING_DIR)/$$name; rm -rf $$dir && mkdir -p $$dir; start=$$(date +%s); \
	  timeout $(PAIRING_TIMEOUT) $(call sim_command,$(call pairing_sources,$$args),jd_pairing_tb,tests/pairing,$$dir/run.log) || true; \
	  seconds=$$(( $$(date +%s) - start )); first=$$(grep -m 1 -E "^BENCH (PASS|FAIL)" $$dir/run.log || true); \
	  if [ "$$first" = "BENCH PASS" ]; then echo "pairing $$name: pass in $$seconds s"; \
	  elif [ -n "$$first" ]; then echo "pairing $$name: FAIL in $$seconds s: $$first"; failed=1; \
	  else echo "pairing $$name: FAIL in $$seconds s, no verdict ($$dir/run.log)"; failed=1; fi; \
	done; exit $$failed
