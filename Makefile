SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_JOBS ?= 8

.PHONY: all ci verify vectors vectors-check model-check bench bench-field bench-field-netlist sram-accesses mutants coverage signoff clean

all: place

# reference model and vectors
vectors:
	$(PYTHON) model/gen_vectors.py

vectors-check:
	$(PYTHON) model/gen_vectors.py --check

model-check:
	$(PYTHON) model/test_model.py

# testbench through sign-off
bench:
	signoff run signoff/tdi.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

verify:
	signoff run signoff/tdi.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/verify

mutants:
	signoff run signoff/tdi.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mutants

coverage:
	signoff run signoff/tdi.toml -j $(SIGNOFF_JOBS) --only coverage --out build/signoff/coverage

# the field-crossing run, too long for the bench's budget
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
KIT_MODELS = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

BENCH_FIELD_JOBS ?= 4

bench-field:
	rm -rf build/bench_field
	verilator --binary --timing -j $(BENCH_FIELD_JOBS) -O3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module tdi_tb -Mdir build/bench_field tb/tdi_tb.sv $(RTL_FILES) $(KIT_MODELS) >build/bench_field.log 2>&1
	build/bench_field/Vtdi_tb +test=field +burst +period_ns=8.51 | tee build/bench_field/field.log
	test "$$(grep -v '^- ' build/bench_field/field.log | grep -v '^$$' | tail -1)" = "BENCH PASS"

# the field run on the final netlist, with the kit's cell models and no delays. verilator drops
# the models' specify blocks, which leaves the flops' delayed_* pins undriven, so a build copy
# uses the pins themselves and gives each flop and latch output 100 ps, because with a
# zero-delay clock tree a flop on a buffered clock would otherwise take its neighbour's new value.
FIELD_NETLIST ?= build/flow/results/ihp-sg13g2/tdi/eco/6_final.v
FIELD_CELLS = build/bench_field_netlist_cells.v

bench-field-netlist:
	rm -rf build/bench_field_netlist
	sed -e 's/\bdelayed_//g' -e 's/^\(\s*\)buf (Q, /\1buf #(0.1) (Q, /' \
	  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $(FIELD_CELLS)
	grep -q 'buf #(0.1) (Q, ' $(FIELD_CELLS)
	verilator --binary --timing -j $(BENCH_FIELD_JOBS) -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -DFUNCTIONAL --x-assign unique --x-initial unique --top-module tdi_tb -Mdir build/bench_field_netlist \
	  tb/tdi_tb.sv $(FIELD_NETLIST) $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(FIELD_CELLS) \
	  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v >build/bench_field_netlist.log 2>&1
	build/bench_field_netlist/Vtdi_tb +test=field +burst +period_ns=8.51 | tee build/bench_field_netlist/field.log
	test "$$(grep -v '^- ' build/bench_field_netlist/field.log | grep -v '^$$' | tail -1)" = "BENCH PASS"

# survivor macro accesses on the workload run, counted against the traceback's need
sram-accesses:
	set -o pipefail; scripts/sram_accesses.sh build/sram_accesses | tee build/sram_accesses.txt

include flow/flow.mk
include flow/mute.mk
include scripts/checks.mk
include eco/mute.mk

ci: model-check vectors-check verify place early check-floorplan

# the whole flow, the sign-off command, then the project's own checks and the field run.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run's figures.
SIGNOFF_ARGS ?=
# the port-parasitics check compares the views with the sign-off command's extraction. it reads
# that from a run of the parasitics group alone, copied out of that run's folder: the sign-off
# command's copy of the project for a planted fault keeps only report.json of a folder that holds
# one (seen in a run of the faults group on release 1.0's build), so the check reads its own copy.
signoff: views
	signoff run signoff/tdi.toml -j $(SIGNOFF_JOBS) --only parasitics --out build/port_signoff
	rm -rf build/signoff_extraction && mkdir -p build/signoff_extraction/layout build/signoff_extraction/parasitics
	cp build/port_signoff/layout/final.odb build/signoff_extraction/layout/
	cp build/port_signoff/parasitics/*.spef build/signoff_extraction/parasitics/
	signoff run signoff/tdi.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/tdi; status=$$?; \
	$(MAKE) -k own-checks bench-field || status=1; \
	exit $$status

clean:
	rm -rf build/*
