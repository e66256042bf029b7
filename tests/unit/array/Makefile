# Unit test of the rotation array

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/array
JOBS ?= 3
SEED ?= 1
PYTHON ?= python3

# CELLS other than the package's ROT_CELLS builds on a copy of the package
# with that count.
PACKAGE := $(ROOT)/rtl/jd_pkg.sv
PACKAGE_CELLS := $(shell sed -n 's/^ *localparam int ROT_CELLS = \([0-9]*\);.*/\1/p' $(PACKAGE))
CELLS ?= $(PACKAGE_CELLS)
RUN := $(BUILD)/cells$(CELLS)

RTL := $(RUN)/jd_pkg.sv $(addprefix $(ROOT)/rtl/,jd_cordic_step.sv jd_vec_cell.sv jd_rot_cell.sv jd_array.sv)
CASES := $(RUN)/cases-$(SEED)

VERILATOR_FLAGS := --binary --timing -j $(JOBS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique

.PHONY: all all-cells cases run fail-check short-rows-check
all: run

all-cells:
	@for cells in 2 3 4; do $(MAKE) -s run fail-check short-rows-check CELLS=$$cells || exit 1; done

$(RUN)/jd_pkg.sv: $(PACKAGE)
	mkdir -p $(RUN)
	sed 's/^\( *localparam int ROT_CELLS = \)[0-9]*;/\1$(CELLS);/' $< > $@
	grep -q '^ *localparam int ROT_CELLS = $(CELLS);' $@

cases: $(CASES)/array_commands.hex

$(CASES)/array_commands.hex: array_cases.py $(ROOT)/model/jd_fixed.py
	$(PYTHON) array_cases.py --seed $(SEED) --cells $(CELLS) --out $(CASES)

$(RUN)/sim/sim: $(RTL) jd_array_tb.sv
	rm -rf $(RUN)/sim
	verilator $(VERILATOR_FLAGS) --top-module jd_array_tb --Mdir $(RUN)/sim -o sim $^ > $(RUN)/build.log 2>&1 \
	  || (tail -30 $(RUN)/build.log; exit 1)

run: $(RUN)/sim/sim cases
	$(RUN)/sim/sim +verilator+seed+$(SEED) +cases=$(CASES) | tee $(RUN)/run-$(SEED).log
	grep -qx "BENCH PASS" $(RUN)/run-$(SEED).log && ! grep -q "BENCH FAIL" $(RUN)/run-$(SEED).log

# The same bench on vectors with two flipped bits must fail.
fail-check: $(RUN)/sim/sim
	$(PYTHON) array_cases.py --seed $(SEED) --cells $(CELLS) --out $(RUN)/corrupt --corrupt
	$(RUN)/sim/sim +cases=$(RUN)/corrupt > $(RUN)/corrupt.log || true
	grep -q "BENCH FAIL: 2 errors" $(RUN)/corrupt.log

# Replayed rows of 13 entries back to back must trip the array's row check.
short-rows-check: $(RUN)/sim/sim
	$(PYTHON) array_cases.py --seed $(SEED) --cells $(CELLS) --out $(RUN)/short --short-rows
	$(RUN)/sim/sim +cases=$(RUN)/short > $(RUN)/short.log 2>&1 || true
	grep -m 1 "a row started in cell 0 13 cycles after the one before" $(RUN)/short.log
	! grep -qx "BENCH PASS" $(RUN)/short.log
