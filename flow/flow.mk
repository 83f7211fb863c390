# Physical flow of dmap_chan and synthesis of dmap_top

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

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

.PHONY: chan-synth chan-floorplan chan-global-place chan-place chan-check top-synth \
  chan-early top-early ci-flow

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

# Flow and floorplan checks on a placed database, the detailed one unless told otherwise
CHAN_CHECK_DATABASE ?= 3_place.odb

chan-check:
	$(call chan_stage,check_chan.tcl,check_chan,CHAN_DATABASE=$(CHAN_CHECK_DATABASE))
	CHECK_DATABASE=$(CHAN_RESULTS)/$(CHAN_CHECK_DATABASE) CHECK_CONFIG=$(CHAN_CONFIG) \
	  openroad -exit -no_init -no_splash $(CURDIR)/scripts/check_floorplan.tcl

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
	$(FLOW_MAKE) chan-check CHAN_CHECK_DATABASE=3_1_place_gp.odb
	$(FLOW_MAKE) -j2 chan-early top-early
