CHECKS := build/checks
CHECK_RESULTS ?= build/flow/results/ihp-sg13g2/tdi/eco
CHECK_NETLIST ?= $(CHECK_RESULTS)/6_final.v
CHECK_ODB ?= $(CHECK_RESULTS)/6_final.odb
CHECK_GDS ?= $(CHECK_RESULTS)/6_final.gds
CHECK_VIEWS ?= build/views
CHECK_VIEW_MODE ?= func
CHECK_LIBERTY_CORNERS ?= slow typ fast
CHECK_FLOORPLAN_ODB ?= build/flow/results/ihp-sg13g2/tdi/base/2_1_floorplan.odb
CHECK_PLACED_ODB ?= build/flow/results/ihp-sg13g2/tdi/base/3_3_place_gp.odb
CHECK_COLUMN_DERATE ?= 0.05
CHECK_PYTHON_KLAYOUT ?= $(PYTHON_EXE)
CHECK_SIGNOFF ?= build/signoff_extraction
CHECK_OPENROAD ?= openroad -no_init -no_splash -exit -threads 4
CHECK_STA ?= openroad -no_init -no_splash -exit -threads 1
CHECK_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

.PHONY: own-checks scan-shift x-check clock-tree reset-tree spare-cells abutment lef-offsets no-topmetal2 liberty-match clock-slew \
  port-parasitics sdc-equivalence column floorplan-check

own-checks: scan-shift x-check clock-tree reset-tree spare-cells abutment lef-offsets no-topmetal2 liberty-match clock-slew \
  port-parasitics sdc-equivalence column

scan-shift:
	@mkdir -p $(CHECKS)/scan_shift
	set -o pipefail; python3 scripts/scan_shift.py $(CHECK_NETLIST) --out $(CHECKS)/scan_shift \
	  | tee $(CHECKS)/scan_shift/result.txt

x-check:
	@mkdir -p $(CHECKS)/x_check
	set -o pipefail; python3 scripts/x_check.py --out $(CHECKS)/x_check | tee $(CHECKS)/x_check/result.txt

# every corner and mode runs, and the target fails if any of them does
clock-tree:
	@mkdir -p $(CHECKS)/clock_tree
	@status=0; \
	for corner in slow typ fast; do \
	  for mode in func shift; do \
	    CORNER=$$corner MODE=$$mode ODB=$(CHECK_ODB) OUT=$(CHECKS)/clock_tree \
	      $(CHECK_OPENROAD) scripts/clock_tree.tcl >$(CHECKS)/clock_tree/$${corner}_$$mode.log 2>&1 || status=1; \
	    grep -E '^(slow|typ|fast) |^  u_|FAIL|Error|clock-tree' $(CHECKS)/clock_tree/$${corner}_$$mode.log \
	      || { echo "clock-tree $$corner $$mode: no result"; status=1; }; \
	  done; \
	done; \
	exit $$status

# reset slew at every register at slow in both modes, and the tree's power at typical on the
# workload's activity when sign-off has written it
CHECK_ACTIVITY ?= $(wildcard build/signoff/tdi/activity/activity.tcl)

reset-tree:
	@mkdir -p $(CHECKS)/reset_tree
	@status=0; \
	for run in slow:func slow:shift typ:func; do \
	  corner=$${run%:*}; mode=$${run#*:}; \
	  CORNER=$$corner MODE=$$mode ODB=$(CHECK_ODB) OUT=$(CHECKS)/reset_tree ACTIVITY=$(CHECK_ACTIVITY) \
	    $(CHECK_OPENROAD) scripts/reset_tree.tcl >$(CHECKS)/reset_tree/$${corner}_$$mode.log 2>&1 || status=1; \
	  grep -E '^(slow|typ|fast) |^  sg13g2|^  tree|FAIL|Error|reset-tree' $(CHECKS)/reset_tree/$${corner}_$$mode.log \
	    || { echo "reset-tree $$corner $$mode: no result"; status=1; }; \
	done; \
	exit $$status

spare-cells:
	@mkdir -p $(CHECKS)/spare_cells
	set -o pipefail; ODB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/spare_cells.tcl 2>&1 \
	  | tee $(CHECKS)/spare_cells/result.txt | grep -E '^spares|^  sg13g2|FAIL|Error|spare-cells'; \
	grep -q '^spare-cells PASS' $(CHECKS)/spare_cells/result.txt

abutment:
	@mkdir -p $(CHECKS)/abutment
	set -o pipefail; python3 scripts/abutment.py --slow $(CHECK_VIEWS)/tdi_slow.lib --fast $(CHECK_VIEWS)/tdi_fast.lib \
	  | tee $(CHECKS)/abutment/result.txt

lef-offsets:
	@mkdir -p $(CHECKS)/lef_offsets
	set -o pipefail; python3 scripts/lef_offsets.py $(CHECK_VIEWS)/tdi.lef | tee $(CHECKS)/lef_offsets/result.txt

no-topmetal2:
	@mkdir -p $(CHECKS)/no_topmetal2
	set -o pipefail; $(CHECK_PYTHON_KLAYOUT) scripts/no_topmetal2.py $(CHECK_GDS) | tee $(CHECKS)/no_topmetal2/result.txt

liberty-match:
	@mkdir -p $(CHECKS)/liberty_match
	@status=0; \
	for corner in $(CHECK_LIBERTY_CORNERS); do \
	  CORNER=$$corner MODE=$(CHECK_VIEW_MODE) ODB=$(CHECK_ODB) OUT=$(CHECKS)/liberty_match \
	    $(CHECK_OPENROAD) scripts/liberty_match.tcl >$(CHECKS)/liberty_match/$$corner.log 2>&1 \
	    || { tail -3 $(CHECKS)/liberty_match/$$corner.log; status=1; continue; }; \
	  python3 scripts/liberty_match.py $(CHECK_VIEWS)/tdi_$$corner.lib $(CHECKS)/liberty_match/$${corner}_block.tsv \
	    >$(CHECKS)/liberty_match/$$corner.txt || status=1; \
	  echo "$$corner: $$(grep -c '^FAIL' $(CHECKS)/liberty_match/$$corner.txt) pins off"; \
	  grep '^FAIL\|^liberty-match' $(CHECKS)/liberty_match/$$corner.txt; \
	done; \
	exit $$status

clock-slew:
	bash scripts/clock_slew.sh

# the floorplan check on databases already built, where check-floorplan first runs the flow to
# global placement
floorplan-check:
	TDI_CONFIG=flow/config.mk TDI_FLOORPLAN_ODB=$(CHECK_FLOORPLAN_ODB) TDI_PLACED_ODB=$(CHECK_PLACED_ODB) \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl

# port_timing: corner, mode, database, SPEF, SDC, table. A session of scripts/port_timing.tcl in the
# background, its shell process id in $$!
port_timing = CORNER=$(1) MODE=$(2) ODB=$(3) SPEF=$(4) SDC=$(5) OUT=$(6) $(CHECK_STA) scripts/port_timing.tcl \
  >$(basename $(6)).log 2>&1 &

# every port path and clock pin with the views' SPEF and with the sign-off SPEF (on the sign-off
# command's copy of the layout, whose names it matches), two sessions at a time
port-parasitics:
	@rm -rf $(CHECKS)/port_parasitics && mkdir -p $(CHECKS)/port_parasitics
	@status=0; pairs=""; \
	for names in $(CHECK_CORNERS); do \
	  corner=$${names%%:*}; full=$${names#*:}; \
	  for mode in func shift; do \
	    out=$(CHECKS)/port_parasitics/$${corner}_$$mode; \
	    $(call port_timing,$$corner,$$mode,$(CHECK_ODB),$(CHECK_VIEWS)/tdi_$$corner.spef,constraints/tdi_$$mode.sdc,$${out}_views.tsv) \
	    views=$$!; \
	    $(call port_timing,$$corner,$$mode,$(CHECK_SIGNOFF)/layout/final.odb,$(CHECK_SIGNOFF)/parasitics/$$full.spef,constraints/tdi_$$mode.sdc,$${out}_signoff.tsv) \
	    signoff=$$!; \
	    wait $$views || { echo "port-parasitics FAIL: $$corner $$mode, views' SPEF: see $${out}_views.log"; status=1; }; \
	    wait $$signoff || { echo "port-parasitics FAIL: $$corner $$mode, sign-off SPEF: see $${out}_signoff.log"; status=1; }; \
	    pairs="$$pairs --pair $$corner/$$mode $${out}_signoff.tsv $${out}_views.tsv"; \
	  done; \
	done; \
	python3 scripts/timing_compare.py --check port-parasitics --tolerance 0.010 $$pairs \
	  >$(CHECKS)/port_parasitics/result.txt || status=1; \
	cat $(CHECKS)/port_parasitics/result.txt; \
	exit $$status

# the plain SDC of the views against the mode files, on the views' SPEF, at every corner and in
# both modes. Each plain SDC is written with one corner loaded and names the reference register
# that the mode file takes at that corner, so the figures must agree to the tables' last digit:
# 0.1 ps allows for the six digits of the written delays.
sdc-equivalence:
	@rm -rf $(CHECKS)/sdc_equivalence && mkdir -p $(CHECKS)/sdc_equivalence
	@status=0; pairs=""; \
	for corner in slow typ fast; do \
	  for mode in func shift; do \
	    out=$(CHECKS)/sdc_equivalence/$${corner}_$$mode; \
	    $(call port_timing,$$corner,$$mode,$(CHECK_ODB),$(CHECK_VIEWS)/tdi_$$corner.spef,constraints/tdi_$$mode.sdc,$${out}_mode.tsv) \
	    mode_file=$$!; \
	    $(call port_timing,$$corner,$$mode,$(CHECK_ODB),$(CHECK_VIEWS)/tdi_$$corner.spef,$(CHECK_VIEWS)/constraints/tdi_$${mode}_$$corner.sdc,$${out}_plain.tsv) \
	    plain=$$!; \
	    wait $$mode_file || { echo "sdc-equivalence FAIL: $$corner $$mode, mode file: see $${out}_mode.log"; status=1; }; \
	    wait $$plain || { echo "sdc-equivalence FAIL: $$corner $$mode, plain SDC: see $${out}_plain.log"; status=1; }; \
	    pairs="$$pairs --pair $$corner/$$mode $${out}_mode.tsv $${out}_plain.tsv"; \
	  done; \
	done; \
	python3 scripts/timing_compare.py --check sdc-equivalence --tolerance 0.0001 $$pairs \
	  >$(CHECKS)/sdc_equivalence/result.txt || status=1; \
	cat $(CHECKS)/sdc_equivalence/result.txt; \
	exit $$status

# four copies abutted in a column, each with the views' netlist and SPEF, a corner and a mode per
# session. Only paths across an abutment are reported. A session passes only on its PASS line.
column:
	@rm -rf $(CHECKS)/column && mkdir -p $(CHECKS)/column
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    CORNER=$$corner MODE=$$mode NETLIST=$(CHECK_VIEWS)/tdi.v SPEF=$(CHECK_VIEWS)/tdi_$$corner.spef \
	      DERATE=$(CHECK_COLUMN_DERATE) OUT=$(CHECKS)/column sta -no_init -no_splash -exit scripts/column.tcl \
	      >$(CHECKS)/column/$${corner}_$$mode.log 2>&1 & \
	  done; \
	  wait; \
	  for corner in slow fast; do \
	    log=$(CHECKS)/column/$${corner}_$$mode.log; \
	    grep -E '^(FAIL|column )' $$log; \
	    grep -q "^column $$corner $$mode PASS" $$log || { echo "column $$corner $$mode: no pass, see $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status
