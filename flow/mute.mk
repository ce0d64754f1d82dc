# release 1.3.1: the MUTE field as a metal-only change on release 1.3's final database.
# the patched design in build/mute is synthesised on its own, for equivalence, and the ECO
# connects spare cells of the eco variant's layout (flow/mute_eco.tcl).
MUTE_SYNTH_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/tdi/mute_synth
MUTE_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/tdi/mute
MUTE_RTL_DIR := $(CURDIR)/build/mute/rtl
MUTE_SYNTH_INPUTS = $(sort $(wildcard $(MUTE_RTL_DIR)/*.sv)) flow/config.mk constraints/tdi_flow.sdc \
  constraints/tdi_interface.tcl
MUTE_INPUTS = $(FLOW_WORK)/eco.stamp flow/config.mk flow/mute_eco.tcl flow/fastroute.tcl \
  flow/grt_layers.tcl flow/stage_report.tcl
ORFS_MUTE = $(ORFS) FLOW_VARIANT=mute

.PHONY: mute-synth mute mute-views mute-pictures mute-checks mute-views-commit mute-signoff mute-layers

mute-synth: mute-tree
	@$(MAKE) --no-print-directory $(FLOW_WORK)/mute_synth.stamp

mute: $(FLOW_WORK)/mute.stamp

$(FLOW_WORK)/mute_synth.stamp: flow-force
	$(call run_stage,$@,$(MUTE_SYNTH_INPUTS),$(MUTE_SYNTH_RESULTS)/1_2_yosys.v,\
	  $(ORFS) FLOW_VARIANT=mute_synth TDI_RTL_DIR=$(MUTE_RTL_DIR) clean_synth && \
	  $(ORFS) FLOW_VARIANT=mute_synth TDI_RTL_DIR=$(MUTE_RTL_DIR) synth)

$(FLOW_WORK)/mute.stamp: $(FLOW_WORK)/eco.stamp flow-force
	$(call run_stage,$@,$(MUTE_INPUTS),$(MUTE_RESULTS)/6_final.odb $(MUTE_RESULTS)/6_final.gds \
	  $(MUTE_RESULTS)/6_final.v $(MUTE_RESULTS)/6_final.sdc,\
	  rm -rf $(MUTE_RESULTS) && \
	  $(ORFS_MUTE) run RUN_SCRIPT=$(CURDIR)/flow/mute_eco.tcl RUN_LOG_NAME_STEM=6_0_mute \
	    TDI_MUTE_BASE=$(ECO_RESULTS) && \
	  $(ORFS_MUTE) do-6_report && \
	  $(ORFS_MUTE) do-gds && \
	  $(ORFS_MUTE) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=6_2_final_report \
	    TDI_STAGE=6_final TDI_PARASITICS=spef)

# release 1.3.1's views, made as release 1.3's are
mute-views: mute
	@$(MAKE) --no-print-directory views VIEWS_DIR=$(CURDIR)/build/mute_views VIEWS_RESULTS=$(MUTE_RESULTS) \
	  VIEWS_AFTER=$(FLOW_WORK)/mute.stamp VIEWS_STAMP=$(FLOW_WORK)/mute_views.stamp

# release 1.3.1's layout with the patch's cells and wires marked
mute-pictures: mute
	TDI_ODB=$(MUTE_RESULTS)/6_final.odb TDI_BOXES=$(FLOW_WORK)/mute_boxes.txt \
	  openroad -python -no_init -no_splash -exit flow/mute_boxes.py
	klayout -zz -r flow/layout_picture.py -rd gds=$(MUTE_RESULTS)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd marks=$(FLOW_WORK)/mute_boxes.txt \
	  -rd out=runs/tdi_mute_layout.png -rd width=600

# the project's own checks on release 1.3.1's layout and views
MUTE_CHECKS = scan-shift clock-tree reset-tree abutment lef-offsets no-topmetal2 liberty-match sdc-equivalence column

mute-checks: mute-views
	$(MAKE) --no-print-directory -k $(MUTE_CHECKS) CHECKS=build/mute_checks CHECK_RESULTS=$(MUTE_RESULTS) \
	  CHECK_VIEWS=build/mute_views

# the committed copies of release 1.3.1's Liberty views, which its sign-off compares. its LEF is
# compared with release 1.3's committed one, which it must equal.
mute-views-commit: mute-views
	mkdir -p views/mute
	cp $(addprefix build/mute_views/,tdi_slow.lib tdi_typ.lib tdi_fast.lib) views/mute/

# release 1.3.1 from an empty build/: release 1.3's database, the ECO, its views, the sign-off
# command on signoff/tdi_mute.toml and the own checks
mute-signoff: mute-views mute-synth
	signoff run signoff/tdi_mute.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/tdi_mute; status=$$?; \
	$(MAKE) --no-print-directory -k mute-checks || status=1; \
	exit $$status

# the area that differs on each layer between release 1.3 and release 1.3.1
mute-layers: mute
	klayout -zz -r scripts/layer_diff.py -rd before=$(ECO_RESULTS)/6_final.gds -rd after=$(MUTE_RESULTS)/6_final.gds \
	  | tee build/mute_layers.txt
