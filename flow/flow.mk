# Physical flow of dmap_chan and synthesis of dmap_top

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
# Cores of the partition's whole sign-off, which make signoff runs beside the top's flow
CHAN_SIGNOFF_CORES ?= 4

# The platform overwrites DONT_USE_CELLS from its own list, so the list goes on make's
# command line. DFFHQx4 is kept out because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

CHAN_CONFIG := $(CURDIR)/flow/dmap_chan/config.mk
CHAN_WORK := $(CURDIR)/build/dmap_chan
CHAN_RESULTS := $(CHAN_WORK)/results/asap7/dmap_chan/base
CHAN_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CHAN_CONFIG) \
  WORK_HOME=$(CHAN_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

TOP_CONFIG := $(CURDIR)/flow/dmap_top/config.mk
TOP_WORK := $(CURDIR)/build/dmap_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/dmap_top/base
TOP_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_SCRIPTS := $(CURDIR)/flow/scripts
FLOW_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CHAN_SDC := constraints/dmap_chan.func.sdc constraints/dmap_chan.shift.sdc
TOP_SDC := constraints/dmap_top.func.sdc constraints/dmap_top.shift.sdc

# Own stages run in the flow's environment, one database each
chan_stage = $(3) $(CHAN_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: chan-synth chan-floorplan chan-global-place chan-place chan-cts chan-route chan-final \
  chan-views chan-signoff chan-check chan-check-bad top-synth chan-early top-early ci-flow ci-cases

# Synthesis
chan-synth:
	$(CHAN_ORFS) synth

top-synth:
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v

# Floorplan: scan flops, outline, macros, pins, taps, power grid
$(CHAN_RESULTS)/2_1_scan.odb: $(CHAN_RESULTS)/1_synth.odb $(FLOW_SCRIPTS)/scan_swap.tcl
	$(call chan_stage,scan_swap.tcl,2_1_scan)

$(CHAN_RESULTS)/2_2_floorplan.odb: $(CHAN_RESULTS)/2_1_scan.odb $(CHAN_CONFIG) \
    $(FLOW_SCRIPTS)/floorplan_chan.tcl $(FLOW_SCRIPTS)/pins_chan.tcl
	$(call chan_stage,floorplan_chan.tcl,2_2_floorplan)

$(CHAN_RESULTS)/2_floorplan.odb: $(CHAN_RESULTS)/2_2_floorplan.odb $(FLOW_SCRIPTS)/pdn_chan.tcl
	$(call chan_stage,pdn_chan.tcl,2_3_pdn)

chan-floorplan: chan-synth
	$(FLOW_MAKE) $(CHAN_RESULTS)/2_floorplan.odb

# Placement
$(CHAN_RESULTS)/3_1_place_gp.odb: $(CHAN_RESULTS)/2_floorplan.odb $(CHAN_SDC) \
    $(FLOW_SCRIPTS)/global_place_chan.tcl
	$(call chan_stage,global_place_chan.tcl,3_1_place_gp)

$(CHAN_RESULTS)/3_place.odb: $(CHAN_RESULTS)/3_1_place_gp.odb $(FLOW_SCRIPTS)/place_chan.tcl
	$(call chan_stage,place_chan.tcl,3_2_place)
	$(call chan_stage,report_chan.tcl,3_3_place_report,CHAN_DATABASE=3_place.odb)

chan-global-place: chan-floorplan
	$(FLOW_MAKE) $(CHAN_RESULTS)/3_1_place_gp.odb

chan-place: chan-global-place
	$(FLOW_MAKE) $(CHAN_RESULTS)/3_place.odb

# Clock tree and timing repair at both corners
CHAN_TIMING := $(FLOW_SCRIPTS)/timing_chan.tcl
# Line ends that break S.2 or S.3, mended in each routing ECO (flow/scripts/tip_mend.tcl)
TIP_MEND := $(FLOW_SCRIPTS)/tip_mend.tcl scripts/tip_places.py scripts/check_layout.py

$(CHAN_RESULTS)/4_cts.odb: $(CHAN_RESULTS)/3_place.odb $(CHAN_SDC) $(FLOW_SCRIPTS)/cts_chan.tcl \
    $(CHAN_TIMING)
	$(call chan_stage,cts_chan.tcl,4_cts)

chan-cts: chan-place
	$(FLOW_MAKE) $(CHAN_RESULTS)/4_cts.odb

# Global route with antenna repair, then detailed route
$(CHAN_RESULTS)/5_1_grt.odb: $(CHAN_RESULTS)/4_cts.odb $(FLOW_SCRIPTS)/global_route_chan.tcl \
    $(CHAN_TIMING)
	$(call chan_stage,global_route_chan.tcl,5_1_grt)

$(CHAN_RESULTS)/5_2_route.odb: $(CHAN_RESULTS)/5_1_grt.odb $(FLOW_SCRIPTS)/detail_route_chan.tcl
	$(call chan_stage,detail_route_chan.tcl,5_2_route)

# Timing ECO on the routed database
$(CHAN_RESULTS)/5_3_eco.odb: $(CHAN_RESULTS)/5_2_route.odb $(FLOW_SCRIPTS)/eco_chan.tcl \
    $(FLOW_SCRIPTS)/eco_extract_chan.tcl $(FLOW_SCRIPTS)/eco_skew.tcl $(FLOW_SCRIPTS)/eco_apply_chan.tcl \
    $(CHAN_TIMING)
	$(call chan_stage,eco_extract_chan.tcl,5_3_eco_extract)
	$(call chan_stage,eco_chan.tcl,5_3_eco)
	$(call chan_stage,eco_apply_chan.tcl,5_4_eco_apply)

# Hold buffers in front of the scan hops that the useful skew left short, routed incrementally
$(CHAN_RESULTS)/5_5_hold.odb: $(CHAN_RESULTS)/5_3_eco.odb $(FLOW_SCRIPTS)/eco_hold_route_chan.tcl $(FLOW_SCRIPTS)/route_markers.tcl \
    $(TIP_MEND) $(CHAN_TIMING)
	$(call chan_stage,eco_hold_route_chan.tcl,5_5_hold_route)

# Setup touch-up by threshold swaps after the hold ECO, on its own extraction
$(CHAN_RESULTS)/5_6_touchup.odb: $(CHAN_RESULTS)/5_5_hold.odb $(FLOW_SCRIPTS)/eco_touchup_chan.tcl \
    $(FLOW_SCRIPTS)/eco_extract_chan.tcl $(CHAN_TIMING)
	$(call chan_stage,eco_extract_chan.tcl,5_6_touchup_extract,ECO_EXTRACT_DB=5_5_hold.odb \
	  ECO_EXTRACT_SPEF=5_6_touchup.spef)
	$(call chan_stage,eco_touchup_chan.tcl,5_6_touchup)

# Slew ECO on the routed partition: a twin buffer for the farther half of the loads of each
# buffer that drives a pin over the guard at either corner, routed incrementally
# (flow/scripts/eco_slew_chan.tcl). With no pin over the guard it writes the touch-up's
# database unchanged.
$(CHAN_RESULTS)/5_7_slew.odb: $(CHAN_RESULTS)/5_6_touchup.odb $(FLOW_SCRIPTS)/eco_slew_chan.tcl \
    $(FLOW_SCRIPTS)/eco_extract_chan.tcl $(FLOW_SCRIPTS)/route_markers.tcl $(TIP_MEND) $(CHAN_TIMING)
	$(call chan_stage,eco_extract_chan.tcl,5_7_slew_extract,ECO_EXTRACT_DB=5_6_touchup.odb \
	  ECO_EXTRACT_SPEF=5_7_slew.spef)
	$(call chan_stage,eco_slew_chan.tcl,5_7_slew)

# Last tip mend: line ends that the routing ECOs' own routes left against S.2 or S.3, routed
# again around obstructions until none is left (flow/scripts/eco_tips.tcl)
$(CHAN_RESULTS)/5_8_tips.odb: $(CHAN_RESULTS)/5_7_slew.odb $(FLOW_SCRIPTS)/eco_tips.tcl \
    $(FLOW_SCRIPTS)/route_markers.tcl $(TIP_MEND)
	$(call chan_stage,eco_tips.tcl,5_8_tips,TIP_INPUT=5_7_slew.odb TIP_OUTPUT=5_8_tips.odb TIP_STAGE=5_8 TIP_LOG=5_8_tips)

chan-route: chan-cts
	$(FLOW_MAKE) $(CHAN_RESULTS)/5_8_tips.odb

# Fill, netlist, parasitics, GDS through the flow's merge, and the copies that sign-off reads
CHAN_FINAL := $(CHAN_WORK)/final

$(CHAN_RESULTS)/6_final.odb: $(CHAN_RESULTS)/5_8_tips.odb $(FLOW_SCRIPTS)/final_chan.tcl \
    $(CHAN_TIMING)
	$(call chan_stage,final_chan.tcl,6_final)

$(CHAN_RESULTS)/6_final.gds: $(CHAN_RESULTS)/6_final.odb
	$(CHAN_ORFS) do-gds

$(CHAN_FINAL)/dmap_chan.gds: $(CHAN_RESULTS)/6_final.gds
	mkdir -p $(CHAN_FINAL)
	cp $(CHAN_RESULTS)/6_final.odb $(CHAN_FINAL)/dmap_chan.odb
	cp $(CHAN_RESULTS)/6_final.gds $(CHAN_FINAL)/dmap_chan.gds

chan-final: chan-route
	$(FLOW_MAKE) $(CHAN_FINAL)/dmap_chan.gds

# Hand-off views: abstract, and Liberty at SS, TT and FF, each in a session of its own
CHAN_VIEWS := $(CHAN_WORK)/views
CHAN_VIEWS_SDC := constraints/dmap_chan.views.sdc
chan_view_corner_SS := slow
chan_view_corner_TT := typical
chan_view_corner_FF := fast

$(CHAN_VIEWS)/dmap_chan_%.lib: $(CHAN_RESULTS)/6_final.odb $(CHAN_VIEWS_SDC) \
    $(FLOW_SCRIPTS)/views_corner.tcl
	$(call chan_stage,views_corner.tcl,6_views_$*,VIEW_NAME=$* VIEW_CORNER=$(chan_view_corner_$*) \
	  VIEW_DIR=$(CHAN_VIEWS) VIEW_SDC=$(CURDIR)/$(CHAN_VIEWS_SDC) VIEW_EXTRA_LIBS=)

# Each Liberty view's earliest-arrival twin, which the top reads for its hold checks
# (views_min.tcl says why)
# The first view is a prerequisite of the twin's pattern rule, and stays once the twin is made
.PRECIOUS: $(CHAN_VIEWS)/dmap_chan_%.lib
$(CHAN_VIEWS)/dmap_chan_%_min.lib: $(CHAN_VIEWS)/dmap_chan_%.lib $(FLOW_SCRIPTS)/views_min.tcl
	$(call chan_stage,views_min.tcl,6_views_$*_min,VIEW_NAME=$* VIEW_CORNER=$(chan_view_corner_$*) \
	  VIEW_DIR=$(CHAN_VIEWS) VIEW_SDC=$(CURDIR)/$(CHAN_VIEWS_SDC))

$(CHAN_VIEWS)/dmap_chan.lef: $(CHAN_RESULTS)/6_final.odb $(FLOW_SCRIPTS)/abstract.tcl
	$(call chan_stage,abstract.tcl,6_abstract,VIEW_DIR=$(CHAN_VIEWS))

chan-views: chan-final
	$(FLOW_MAKE) $(CHAN_VIEWS)/dmap_chan.lef \
	  $(addprefix $(CHAN_VIEWS)/dmap_chan_,SS.lib TT.lib FF.lib SS_min.lib TT_min.lib FF_min.lib)

# Sign-off of the partition, whole
chan-signoff: chan-views
	signoff run signoff/dmap_chan.toml --out build/signoff/dmap_chan -j $(CHAN_SIGNOFF_CORES)

# Flow and floorplan checks on a placed database, the detailed one unless told otherwise
CHAN_CHECK_DATABASE ?= 3_place.odb

chan-check:
	$(call chan_stage,check_chan.tcl,check_chan,CHAN_DATABASE=$(CHAN_CHECK_DATABASE))
	CHECK_DATABASE=$(CHAN_RESULTS)/$(CHAN_CHECK_DATABASE) CHECK_CONFIG=$(CHAN_CONFIG) \
	  openroad -exit -no_init -no_splash $(CURDIR)/scripts/check_floorplan.tcl

# The check must fail on a config and on a database that leave the frozen outline
chan-check-bad:
	mkdir -p build/checks/floorplan
	sed -f tests/cases/floorplan_core_grown.sed $(CHAN_CONFIG) > build/checks/floorplan/core_grown.mk
	set -o pipefail; ! CHECK_DATABASE=$(CHAN_RESULTS)/$(CHAN_CHECK_DATABASE) CHECK_CONFIG=build/checks/floorplan/core_grown.mk \
	  openroad -exit -no_init -no_splash $(CURDIR)/scripts/check_floorplan.tcl \
	  | tee build/checks/floorplan/core_grown.log
	grep "FAIL CHAN_CORE_SIZE is '200.232 133.920'" build/checks/floorplan/core_grown.log
	FLOORPLAN_DATABASE=$(CHAN_RESULTS)/$(CHAN_CHECK_DATABASE) \
	  FLOORPLAN_BAD_DATABASE=build/checks/floorplan/die_grown.odb \
	  openroad -exit -no_init -no_splash $(CURDIR)/tests/cases/floorplan_die_grown.tcl
	set -o pipefail; ! CHECK_DATABASE=build/checks/floorplan/die_grown.odb CHECK_CONFIG=$(CHAN_CONFIG) \
	  openroad -exit -no_init -no_splash $(CURDIR)/scripts/check_floorplan.tcl \
	  | tee build/checks/floorplan/die_grown.log
	grep "FAIL die 202.392 x 136.080 um is not the frozen" build/checks/floorplan/die_grown.log

# Early sign-off: constraints and taps of the placed partition, constraints of the top
chan-early:
	signoff run signoff/dmap_chan.toml --early $(CHAN_RESULTS)/3_1_place_gp.odb \
	  --out build/signoff/dmap_chan.early

top-early:
	signoff run signoff/dmap_top.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	  --out build/signoff/dmap_top.early

# CI: both levels' synthesis, the partition through global placement and its checks, and
# early sign-off of both levels, two jobs at a time
ci-flow:
	$(FLOW_MAKE) -j2 chan-global-place top-synth
	$(FLOW_MAKE) chan-check chan-check-bad chan-layout-rules chan-layout-rules-bad \
	  CHAN_CHECK_DATABASE=3_1_place_gp.odb
	$(FLOW_MAKE) -j2 chan-early top-early
	$(FLOW_MAKE) ci-cases

# The own checks that need no routed database, on their good and bad inputs
ci-cases:
	GRID_DATABASE=$(CHAN_RESULTS)/2_floorplan.odb $(GRID_CHECK)
	$(FLOW_MAKE) grid-stacks-bad top-scan-order-case ir-clock-cells-trial ir-clock-cells-bad \
	  route-markers-bad signoff-verdicts-case layout-rules-cases tip-places-case
