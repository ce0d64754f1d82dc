ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/tdi/eco
ECO_INPUTS = $(FLOW_WORK)/final.stamp flow/config.mk flow/eco.mk flow/eco.tcl flow/decap.tcl flow/antenna_route.tcl flow/fastroute.tcl \
  flow/grt_layers.tcl flow/stage_report.tcl
ORFS_ECO = $(ORFS) FLOW_VARIANT=eco
# a driver over this share of its Liberty capacitance limit at slow takes the next size
TDI_ECO_CAP_SHARE = 0.85

.PHONY: eco

eco: $(FLOW_WORK)/eco.stamp

# the ECO on the base variant's final database. The base is extracted in a session of its
# own (see flow/eco.tcl), then the edits and the route write the eco variant's 6_1_fill.odb,
# from which the variant gets its own final report and GDS.
$(FLOW_WORK)/eco.stamp: $(FLOW_WORK)/final.stamp flow-force
	$(call run_stage,$@,$(ECO_INPUTS),$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds \
	  $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.sdc,\
	  rm -rf $(ECO_RESULTS) && \
	  $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_extract \
	    TDI_ECO_BASE=$(FLOW_RESULTS) TDI_ECO_STEP=extract && \
	  $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    TDI_ECO_BASE=$(FLOW_RESULTS) TDI_ECO_STEP=edit TDI_ECO_CAP_SHARE=$(TDI_ECO_CAP_SHARE) && \
	  $(ORFS_ECO) do-6_report && \
	  $(ORFS_ECO) do-gds && \
	  $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=6_2_final_report \
	    TDI_STAGE=6_final TDI_PARASITICS=spef)
