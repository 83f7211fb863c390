# Physical flow of dmap_top, after its synthesis with dmap_chan as a black box

TOP_STAND_IN ?= $(TOP_WORK)/stand_in

# Own stages run in the flow's environment, one database each
top_stage = $(3) $(TOP_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: top-stand-in top-synth-odb top-floorplan top-global-place top-place top-chan-views \
  top-cts top-route top-final top-signoff top-bumps \
  top-outline top-outline-case chan-outline top-scan-order top-scan-order-case

# Partition stand-in views
# Written from the placed partition in its own flow environment, into the top's folder: the
# abstract and the slow model for placement, the fast model for a trial of the later stages.
# The partition's database is only read, and never rebuilt from here, so this target is run
# again by hand when the partition moves on. A trial of the clock tree needs the partition's
# insertion delay, so its stand-ins come from the partition's tree:
#   make top-stand-in TOP_STAND_IN_SOURCE=$(CHAN_RESULTS)/4_cts.odb TOP_STAND_IN=$(TOP_WORK)/stand_in_cts
TOP_STAND_IN_SOURCE ?= $(CHAN_RESULTS)/3_place.odb
stand_in_view = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CHAN_CONFIG) \
  WORK_HOME=$(TOP_STAND_IN) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  STAND_IN_SOURCE=$(TOP_STAND_IN_SOURCE) STAND_IN_DIR=$(TOP_STAND_IN) \
  STAND_IN_NAME=$(1) STAND_IN_CORNER=$(2) \
  run RUN_SCRIPT=$(FLOW_SCRIPTS)/stand_in_top.tcl RUN_LOG_NAME_STEM=stand_in_$(1)

top-stand-in:
	$(call stand_in_view,SS,slow)
	$(call stand_in_view,FF,fast)

# Synthesized netlist with the partition's abstract
top-synth-odb:
	test -f $(TOP_STAND_IN)/dmap_chan.lef || $(FLOW_MAKE) top-stand-in
	$(TOP_ORFS) $(TOP_RESULTS)/1_synth.odb

# Floorplan: scan flops, outline, blocks, pins, taps, power grid
$(TOP_RESULTS)/2_1_scan.odb: $(TOP_RESULTS)/1_synth.odb $(FLOW_SCRIPTS)/scan_swap.tcl
	$(call top_stage,scan_swap.tcl,2_1_scan)

$(TOP_RESULTS)/2_2_floorplan.odb: $(TOP_RESULTS)/2_1_scan.odb $(TOP_CONFIG) \
    $(FLOW_SCRIPTS)/top_load.tcl $(FLOW_SCRIPTS)/floorplan_top.tcl $(FLOW_SCRIPTS)/pins_top.tcl
	$(call top_stage,floorplan_top.tcl,2_2_floorplan)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/2_2_floorplan.odb $(FLOW_SCRIPTS)/pdn_top.tcl
	$(call top_stage,pdn_top.tcl,2_3_pdn)

top-floorplan: top-synth-odb
	$(FLOW_MAKE) $(TOP_RESULTS)/2_floorplan.odb

# Placement
$(TOP_RESULTS)/3_1_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_SDC) \
    $(FLOW_SCRIPTS)/global_place_top.tcl $(FLOW_SCRIPTS)/scan_stitch_top.tcl
	$(call top_stage,global_place_top.tcl,3_1_place_gp)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_1_place_gp.odb $(FLOW_SCRIPTS)/place_top.tcl
	$(call top_stage,place_top.tcl,3_2_place)
	$(call top_stage,report_top.tcl,3_3_place_report,TOP_DATABASE=3_place.odb)

top-global-place: top-floorplan
	$(FLOW_MAKE) $(TOP_RESULTS)/3_1_place_gp.odb

top-place: top-global-place
	$(FLOW_MAKE) $(TOP_RESULTS)/3_place.odb

# Outline targets on a placed database, the detailed one unless told otherwise
TOP_CHECK_DATABASE ?= 3_place.odb
CHECK_OUTLINE := openroad -exit -no_init -no_splash $(CURDIR)/scripts/check_outline.tcl

top-outline:
	OUTLINE_DATABASE=$(TOP_RESULTS)/$(TOP_CHECK_DATABASE) $(CHECK_OUTLINE)

chan-outline:
	OUTLINE_DATABASE=$(CHAN_RESULTS)/$(CHAN_CHECK_DATABASE) $(CHECK_OUTLINE)

# The check must fail on limits tighter than the floorplan
top-outline-case:
	! OUTLINE_LIMITS=tests/cases/outline_top_tight.limits \
	  OUTLINE_DATABASE=$(TOP_RESULTS)/$(TOP_CHECK_DATABASE) $(CHECK_OUTLINE)

# Partition views
# The routed partition's abstract, cut open around its pins, takes the stand-in's place. The
# views and the partition's GDS are built by the partition's own targets and are only
# checked here, since as prerequisites they would rebuild the partition from the top. When
# they move on, 3_views.odb is deleted by hand and the stages run again from there.
TOP_ROUTED_VIEWS ?= $(CHAN_VIEWS)
TOP_VIEWS_INPUTS := $(TOP_ROUTED_VIEWS)/dmap_chan.lef \
  $(addprefix $(TOP_ROUTED_VIEWS)/dmap_chan_,SS.lib FF.lib SS_min.lib FF_min.lib)

$(TOP_RESULTS)/3_views.odb: $(TOP_RESULTS)/3_place.odb $(FLOW_SCRIPTS)/views_top.tcl
	ls $(TOP_VIEWS_INPUTS)
	$(call top_stage,views_top.tcl,3_4_views,TOP_ROUTED_VIEWS=$(TOP_ROUTED_VIEWS))

top-chan-views: top-place
	$(FLOW_MAKE) $(TOP_RESULTS)/3_views.odb

# Clock tree and timing repair at both corners
TOP_TIMING := $(FLOW_SCRIPTS)/timing_top.tcl $(FLOW_SCRIPTS)/top_load.tcl

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_views.odb $(TOP_SDC) $(FLOW_SCRIPTS)/cts_top.tcl \
    $(TOP_TIMING)
	$(call top_stage,cts_top.tcl,4_cts,TOP_ROUTED_VIEWS=$(TOP_ROUTED_VIEWS))

top-cts: top-chan-views
	$(FLOW_MAKE) $(TOP_RESULTS)/4_cts.odb

# Global route with antenna repair, then detailed route
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(FLOW_SCRIPTS)/global_route_top.tcl \
    $(TOP_TIMING)
	$(call top_stage,global_route_top.tcl,5_1_grt,TOP_ROUTED_VIEWS=$(TOP_ROUTED_VIEWS))

$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(FLOW_SCRIPTS)/detail_route_top.tcl
	$(call top_stage,detail_route_top.tcl,5_2_route,TOP_ROUTED_VIEWS=$(TOP_ROUTED_VIEWS))

# Clock and timing ECO on the routed database by threshold swaps, which need no routing
$(TOP_RESULTS)/5_3_eco.odb: $(TOP_RESULTS)/5_2_route.odb $(FLOW_SCRIPTS)/eco_top.tcl \
    $(FLOW_SCRIPTS)/eco_extract_top.tcl $(FLOW_SCRIPTS)/eco_skew.tcl $(FLOW_SCRIPTS)/eco_apply_top.tcl \
    $(TOP_TIMING)
	$(call top_stage,eco_extract_top.tcl,5_3_eco_extract,TOP_ROUTED_VIEWS=$(TOP_ROUTED_VIEWS))
	$(call top_stage,eco_top.tcl,5_3_eco,TOP_ROUTED_VIEWS=$(TOP_ROUTED_VIEWS))
	$(call top_stage,eco_apply_top.tcl,5_4_eco_apply,TOP_ROUTED_VIEWS=$(TOP_ROUTED_VIEWS))

# Hold buffers in front of the inputs that the useful skew left short, routed incrementally
$(TOP_RESULTS)/5_5_hold.odb: $(TOP_RESULTS)/5_3_eco.odb $(FLOW_SCRIPTS)/eco_hold_route_top.tcl \
    $(TOP_TIMING)
	$(call top_stage,eco_hold_route_top.tcl,5_5_hold_route,TOP_ROUTED_VIEWS=$(TOP_ROUTED_VIEWS))

top-route: top-cts
	$(FLOW_MAKE) $(TOP_RESULTS)/5_5_hold.odb

# Slew buffers on the routed database and the markers that the hold ECO's detailed route
# left, routed again (flow/scripts/eco_route_repair_top.tcl); the stage fails while any
# marker is left
$(TOP_RESULTS)/5_5_repair.odb: $(TOP_RESULTS)/5_5_hold.odb $(FLOW_SCRIPTS)/eco_route_repair_top.tcl \
    $(FLOW_SCRIPTS)/extract_top.tcl $(TIP_MEND) $(TOP_TIMING)
	$(call top_stage,extract_top.tcl,5_5_repair_extract,TOP_ROUTED_VIEWS=$(TOP_ROUTED_VIEWS) \
	  ECO_EXTRACT_DB=5_5_hold.odb ECO_EXTRACT_SPEF=5_5_repair.spef)
	$(call top_stage,eco_route_repair_top.tcl,5_5_route_repair,TOP_ROUTED_VIEWS=$(TOP_ROUTED_VIEWS))

# Setup touch-up: SLVT swaps on paths under 8 ps and faster clock gates at enables under 8 ps,
# on parasitics extracted in a session of their own (flow/scripts/eco_touchup_top.tcl)
$(TOP_RESULTS)/5_7_touchup.odb: $(TOP_RESULTS)/5_5_repair.odb $(FLOW_SCRIPTS)/eco_touchup_top.tcl \
    $(FLOW_SCRIPTS)/extract_top.tcl $(FLOW_SCRIPTS)/eco_skew.tcl $(TOP_TIMING)
	$(call top_stage,extract_top.tcl,5_7_touchup_extract,TOP_ROUTED_VIEWS=$(TOP_ROUTED_VIEWS) \
	  ECO_EXTRACT_DB=5_5_repair.odb ECO_EXTRACT_SPEF=5_7_touchup.spef)
	$(call top_stage,eco_touchup_top.tcl,5_7_touchup,TOP_ROUTED_VIEWS=$(TOP_ROUTED_VIEWS))

# Last tip mend, as at the partition (flow/scripts/eco_tips.tcl)
$(TOP_RESULTS)/5_8_tips.odb: $(TOP_RESULTS)/5_7_touchup.odb $(FLOW_SCRIPTS)/eco_tips.tcl \
    $(FLOW_SCRIPTS)/route_markers.tcl $(TIP_MEND)
	$(call top_stage,eco_tips.tcl,5_8_tips,TOP_ROUTED_VIEWS=$(TOP_ROUTED_VIEWS) \
	  TIP_INPUT=5_7_touchup.odb TIP_OUTPUT=5_8_tips.odb TIP_STAGE=5_8 TIP_LOG=5_8_tips)

# Fill, netlist, parasitics, GDS through the flow's merge with the partition's GDS, and the
# copies that sign-off reads. The merge reads the open abstract in place of the stand-in.
TOP_FINAL := $(TOP_WORK)/final

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_8_tips.odb $(FLOW_SCRIPTS)/final_top.tcl \
    $(TOP_TIMING)
	$(call top_stage,final_top.tcl,6_final,TOP_ROUTED_VIEWS=$(TOP_ROUTED_VIEWS))

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb
	ls $(CHAN_FINAL)/dmap_chan.gds
	$(TOP_ORFS) do-gds TOP_CHAN_LEF=$(TOP_WORK)/chan_views/dmap_chan_open.lef

$(TOP_FINAL)/dmap_top.gds: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_FINAL)/dmap_top.odb
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/dmap_top.gds

top-final: top-route
	$(FLOW_MAKE) $(TOP_FINAL)/dmap_top.gds

# Sign-off of the top, whole
top-signoff: top-final
	signoff run signoff/dmap_top.toml --out build/signoff/dmap_top -j $(NUM_CORES)

# Sign-off feed points
# Bumps stand on a 50 um pitch over the block, and each feeds the M9 straps of its rail under
# its 16 um pad, at points 4 um apart along each strap. The points are written into the sign-off configuration from the grid.
top-bumps:
	BUMP_DATABASE=$(TOP_RESULTS)/2_floorplan.odb BUMP_CONFIG=signoff/dmap_top.toml \
	  BUMP_LAYER=M9 BUMP_PITCH=50 BUMP_PAD=16 BUMP_POINT_STEP=4 \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/bump_sources.tcl
	signoff validate signoff/dmap_top.toml

# Scan order of the stitched top: no segment ends on a synchronizer's first stage
top-scan-order:
	python3 scripts/check_scan_order.py $(TOP_RESULTS)/scan_chains.txt

# The check must fail on chain 7 as runs 015 and 016 stitched it
top-scan-order-case:
	! python3 scripts/check_scan_order.py tests/cases/scan_order_first_stage_end.txt
