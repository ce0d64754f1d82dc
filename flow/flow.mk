FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/tdi/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/tdi/base
FLOW_CORES := 8
TDI_RTL_DIR ?= $(CURDIR)/rtl
export TDI_RTL_DIR

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)

# a stage runs again when the hash of its inputs' content changes, whatever their dates.
# each stamp holds that hash, and a later stage hashes the earlier stamp with its own inputs.
# paths inside the checkout enter the hash relative to it, so that a checkout elsewhere
# rebuilds nothing.
# run_stage: stamp, inputs, outputs, command
define run_stage
	@mkdir -p $(FLOW_WORK)
	@hash=$$(for file in $(2); do echo "$${file#$(CURDIR)/}"; cat "$$file"; done | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ] && ls $(3) >/dev/null 2>&1; then \
	  echo "$(notdir $(1)): inputs unchanged"; \
	else \
	  rm -f $(1) && $(4) && ls $(3) >/dev/null && echo "$$hash" > $(1); \
	fi
endef

SYNTH_INPUTS = $(sort $(wildcard $(TDI_RTL_DIR)/*.sv)) flow/config.mk constraints/tdi_flow.sdc \
  constraints/tdi_interface.tcl
FLOORPLAN_INPUTS = $(FLOW_WORK)/synth.stamp flow/config.mk flow/die_area.tcl flow/floorplan.tcl \
  flow/tracks.tcl flow/fastroute.tcl flow/tapcell.tcl flow/scan_swap.tcl flow/pdn.tcl \
  flow/pdn_check.tcl flow/pin_order.cfg
PLACE_INPUTS = $(FLOW_WORK)/floorplan.stamp flow/config.mk flow/scan_stitch.tcl flow/place_channels.tcl \
  flow/place_drivers.tcl flow/spare_cells.tcl flow/reset_tree.tcl flow/place_report.tcl
CTS_INPUTS = $(FLOW_WORK)/place.stamp flow/config.mk flow/cts_detach_sram.tcl flow/cts_repair.tcl \
  constraints/tdi_flow.sdc constraints/tdi_interface.tcl flow/stage_report.tcl flow/cts_report.tcl
ROUTE_INPUTS = $(FLOW_WORK)/cts.stamp flow/config.mk flow/grt_layers.tcl flow/antenna_repair.tcl flow/decap.tcl flow/antenna_route.tcl
FINAL_INPUTS = $(FLOW_WORK)/route.stamp flow/config.mk flow/stage_report.tcl
# the variables let release 1.3.1 write its views from its own database (flow/mute.mk)
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_RESULTS ?= $(ECO_RESULTS)
VIEWS_AFTER ?= $(FLOW_WORK)/eco.stamp
VIEWS_STAMP ?= $(FLOW_WORK)/views.stamp
VIEWS_INPUTS = $(VIEWS_AFTER) flow/views.tcl flow/pin_order.cfg constraints/tdi_func.sdc \
  constraints/tdi_shift.sdc constraints/tdi_interface.tcl scripts/hand_off_sdc.tcl scripts/gds_dates.py

.PHONY: synth floorplan place cts route final views views-commit pictures check-floorplan early flow-force

synth: $(FLOW_WORK)/synth.stamp
floorplan: $(FLOW_WORK)/floorplan.stamp
place: $(FLOW_WORK)/place.stamp
cts: $(FLOW_WORK)/cts.stamp
route: $(FLOW_WORK)/route.stamp
final: $(FLOW_WORK)/final.stamp
views: $(VIEWS_STAMP)

$(FLOW_WORK)/synth.stamp: flow-force
	$(call run_stage,$@,$(SYNTH_INPUTS),$(FLOW_RESULTS)/1_synth.odb,\
	  $(ORFS) clean_synth && $(ORFS) synth)

# the frozen outline, with the size that the netlist would give reported beside it
$(FLOW_WORK)/floorplan.stamp: $(FLOW_WORK)/synth.stamp flow-force
	$(call run_stage,$@,$(FLOORPLAN_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb,\
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/die_area.tcl RUN_LOG_NAME_STEM=2_0_die_area && \
	  $(ORFS) do-floorplan)

# through global placement, then the timing and congestion report
$(FLOW_WORK)/place.stamp: $(FLOW_WORK)/floorplan.stamp flow-force
	$(call run_stage,$@,$(PLACE_INPUTS),$(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_REPORTS)/3_3_place_report.txt,\
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_3_place_report)

# resizing, detailed placement, the clock tree and timing repair on it
$(FLOW_WORK)/cts.stamp: $(FLOW_WORK)/place.stamp flow-force
	$(call run_stage,$@,$(CTS_INPUTS),$(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc,\
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=4_2_cts_report \
	    TDI_STAGE=4_cts TDI_PARASITICS=placement && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts_report.tcl RUN_LOG_NAME_STEM=4_3_cts_tree \
	    ACTIVITY=$(wildcard $(CURDIR)/build/signoff/tdi/activity/activity.tcl))

# global route with repair and antenna diodes, then detailed route
$(FLOW_WORK)/route.stamp: $(FLOW_WORK)/cts.stamp flow-force
	$(call run_stage,$@,$(ROUTE_INPUTS),$(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_2_route.odb,\
	  $(ORFS) do-5_1_grt do-5_2_route)

# fill cells, extraction and the final report, the GDS
$(FLOW_WORK)/final.stamp: $(FLOW_WORK)/route.stamp flow-force
	$(call run_stage,$@,$(FINAL_INPUTS),$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds \
	  $(FLOW_RESULTS)/6_final.v,\
	  $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	  $(ORFS) do-gds && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=6_2_final_report \
	    TDI_STAGE=6_final TDI_PARASITICS=spef)

# the ECO on the final database, a flow variant of its own (flow/eco.mk)
include flow/eco.mk

# hand-off views: one openroad session for each corner, so that no view mixes corners, then
# one for each mode's plain SDC at each corner, also with that corner alone. write_spef and the GDS writer stamp the date and time, which
# are cleared so that a rebuilt view equals the last one byte for byte.
VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads $(FLOW_CORES)
VIEW_ENV = TDI_ROOT=$(CURDIR) TDI_RESULTS=$(VIEWS_RESULTS) TDI_VIEWS=$(VIEWS_DIR) SRAM_NAME=RM_IHPSG13_1P_512x32_c2_bm_bist
VIEW_FILES = tdi.gds tdi.lef tdi.v tdi_slow.lib tdi_typ.lib tdi_fast.lib tdi_slow.spef tdi_typ.spef tdi_fast.spef \
  $(foreach mode,func shift,$(foreach corner,slow typ fast,constraints/tdi_$(mode)_$(corner).sdc)) pin_order.cfg

$(VIEWS_STAMP): $(VIEWS_AFTER) flow-force
	$(call run_stage,$@,$(VIEWS_INPUTS),$(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)),\
	  rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR) && \
	  for corner in slow typ fast; do \
	    $(VIEW_ENV) TDI_CORNER=$$corner $(VIEWS_OPENROAD) flow/views.tcl \
	      >$(VIEWS_DIR)/views_$$corner.log 2>&1 || exit 1; \
	    sed -i 's/^\*DATE .*/*DATE ""/' $(VIEWS_DIR)/tdi_$$corner.spef && \
	    sed -i '1i /* generated by flow/views.tcl (make views) */' $(VIEWS_DIR)/tdi_$$corner.lib || exit 1; \
	  done && \
	  sed -i '1i # generated by flow/views.tcl (make views)' $(VIEWS_DIR)/tdi.lef && \
	  for mode in func shift; do \
	    for corner in slow typ fast; do \
	      $(VIEW_ENV) MODE=$$mode TDI_CORNER=$$corner $(VIEWS_OPENROAD) scripts/hand_off_sdc.tcl \
	        >$(VIEWS_DIR)/sdc_$${mode}_$$corner.log 2>&1 || exit 1; \
	    done; \
	  done && \
	  python3 scripts/gds_dates.py $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/tdi.gds && \
	  cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_DIR)/tdi.v && \
	  cp flow/pin_order.cfg $(VIEWS_DIR)/)

# the committed copies of the LEF and the Liberty views, for a release run to compare
views-commit: views
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,tdi.lef tdi_slow.lib tdi_typ.lib tdi_fast.lib) views/

# pictures for the README and the run records
pictures: eco
	TDI_ODB=$(FLOW_RESULTS)/3_place.odb TDI_BOXES=$(FLOW_WORK)/placed_boxes.txt \
	  openroad -no_init -no_splash -exit flow/placement_boxes.tcl
	klayout -zz -r flow/layout_picture.py -rd boxes=$(FLOW_WORK)/placed_boxes.txt \
	  -rd out=runs/tdi_placed.png -rd width=600
	TDI_ODB=$(ECO_RESULTS)/6_final.odb TDI_BOXES=$(FLOW_WORK)/spare_boxes.txt \
	  openroad -no_init -no_splash -exit flow/spare_boxes.tcl
	klayout -zz -r flow/layout_picture.py -rd gds=$(ECO_RESULTS)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd marks=$(FLOW_WORK)/spare_boxes.txt \
	  -rd out=runs/tdi_layout.png -rd width=600

check-floorplan: place
	TDI_CONFIG=flow/config.mk TDI_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb \
	  TDI_PLACED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

early: place
	signoff run signoff/tdi.toml -j $(FLOW_CORES) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(FLOW_WORK)/early

flow-force:
