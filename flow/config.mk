export DESIGN_NAME = tdi
export DESIGN_NICKNAME = tdi
export PLATFORM = ihp-sg13g2

export TDI_ROOT = $(abspath $(dir $(DESIGN_CONFIG))/..)
export TDI_RTL_DIR ?= $(TDI_ROOT)/rtl
export SRAM_NAME = RM_IHPSG13_1P_512x32_c2_bm_bist
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(TDI_RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TDI_ROOT)/constraints/tdi_flow.sdc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# ABC_AREA selects the script that maps for delay, which gives the faster logic on this kit
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# yosys maps to the flop without Q_N only, so that every flop has one scan twin
# (sg13g2_sdfrbpq_1) when the scan swap runs after the floorplan.
export DONT_USE_CELLS = sg13g2_dfrbp_1

# corners, with the SRAM's own views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# floorplan. the outline is frozen at 971.04 x 1456.56 um with a 10 um core margin.
# flow/die_area.tcl still derives it from the netlist, and only reports the two side by side.
export DIE_AREA = 0 0 971.04 1456.56
export CORE_AREA = 10 10 961.04 1446.56
export TDI_UTILIZATION = 53
export TDI_ASPECT = 1.5
export TDI_CORE_MARGIN = 10
export TDI_MACRO_AREA = 79720
export TDI_MACRO_COLUMN = surv0:R0 surv1:MX deint0:R0 deint1:MX deint2:R0
export TDI_MACRO_GAPS = 70 20 70 20
export TDI_MACRO_HALO = 9.5 6.0
export TDI_CHANNEL_DENSITY = 25
export TDI_PIN_ORDER = $(TDI_ROOT)/flow/pin_order.cfg
# the floorplan script places the pins itself, so it runs as FOOTPRINT_TCL and the flow
# keeps them. LOAD_ADDITIONAL_FILES = 0 stops the platform loading its pad cells with it.
export FOOTPRINT_TCL = $(TDI_ROOT)/flow/floorplan.tcl
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS = $(TDI_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(TDI_ROOT)/flow/fastroute.tcl
export TAPCELL_TCL = $(TDI_ROOT)/flow/tapcell.tcl
export POST_FLOORPLAN_TCL = $(TDI_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(TDI_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(TDI_ROOT)/flow/pdn_check.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement
export TDI_SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TDI_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TDI_ROOT)/flow/place_channels.tcl
export PLACE_DENSITY = 0.62

# output stage and SRAM input buffers, placed by flow/place_drivers.tcl after global placement
export TDI_PORT_DRIVER = sg13g2_buf_4
export TDI_SRAM_INPUT_BUFFER = sg13g2_buf_2
export TDI_SRAM_NET_REACH = 100
export GPL_TIMING_DRIVEN = 1

# spare clusters for metal-only ECOs, on a grid over the standard-cell area (flow/spare_cells.tcl).
# the plan and its sizes are in the specification's floorplan section.
export TDI_SPARE_PITCH = 140
export TDI_SPARE_REACH = 100
export TDI_SPARE_CELLS = sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_xor2_1 \
  sg13g2_mux2_1 sg13g2_buf_2 sg13g2_sdfrbpq_1 sg13g2_antennanp

# reset tree from the synchroniser (flow/reset_tree.tcl): groups of at most 8, each buffer the
# smallest that drives its load within about 0.22 ns at slow, which is 0.03 pF for each unit
# of drive strength. wire at 0.17 fF/um, the Metal2 figure of the flow's RC.
export TDI_RESET_DRIVE_CAP = 0.03
export TDI_RESET_WIRE_CAP = 0.00017
export GPL_ROUTABILITY_DRIVEN = 1

# the extracted layout read up to 50% more slew than the global-route estimate on the BIST
# nets that cross deint2, so repair keeps 30% in hand on slew and capacitance
export SLEW_MARGIN = 30
export CAP_MARGIN = 30

# clock tree, built for power. the plan and its figures are in the specification's clocking
# section. leaves are sg13g2_buf_4 over at most 8 registers within 100 um (IHP's fanout limit
# of 8 holds on clock nets too), the root and trunk sg13g2_buf_8, with a repeater every 500 um.
# the clock gates cluster by 8 within 150 um, since the builder's default (4 within 833 um)
# spread their arrivals over 1 ns. CTS_ARGS replaces CTS_CLUSTER_SIZE and the rest.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf sg13g2_buf_8 -buf_list "sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8" \
  -sink_clustering_buffer sg13g2_buf_4 -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 150 -distance_between_buffers 500
# the SRAM clock pins come off the clock for the tree and are hung back on it, ahead of the
# flops, before repair.
export PRE_CTS_TCL = $(TDI_ROOT)/flow/cts_detach_sram.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TDI_ROOT)/flow/cts_repair.tcl
export TDI_SDC_FILE = $(TDI_ROOT)/constraints/tdi_flow.sdc
# 0.05 ns at the tree left -0.011 ns at the fast corner once extracted (SRAM data inputs)
export HOLD_SLACK_MARGIN = 0.1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TDI_ROOT)/flow/grt_layers.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TDI_ROOT)/flow/antenna_repair.tcl
# the route's own antenna rounds find no free site beside the decoupling cells, so
# flow/antenna_route.tcl runs them instead
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(TDI_ROOT)/flow/antenna_route.tcl

# the ECO stage (flow/eco.tcl, flow/eco.mk) buffers every SRAM input over this share of the
# SRAM's 0.5952 ns slew limit at slow, and every output driven by a sg13g2_buf_1
export TDI_ECO_SLEW_SHARE = 0.85

# decoupling cells before the detailed route, in every gap they fit (flow/decap.tcl)
export TDI_DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export PRE_DETAIL_ROUTE_TCL = $(TDI_ROOT)/flow/decap.tcl

# finishing. plain fill in the gaps that the decoupling cells left
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
