# Ecrins-DMAP build: bench, models, flow and sign-off
SHELL := /bin/bash
CORES ?= 8
SIGNOFF ?= signoff
LEVELS := dmap_chan dmap_top

.PHONY: all ci function unit-benches $(addprefix function-,$(LEVELS)) bench mutants coverage model signoff handoff handoff-folders top-views lock \
  clean

all: ci

lock:
	$(SIGNOFF) lock

# Function checks of both levels
bench:
	$(SIGNOFF) run signoff/dmap_top.toml --only lock,design,bench --out build/signoff/dmap_top.bench -j $(CORES)
	$(SIGNOFF) run signoff/dmap_chan.toml --only lock,design,bench --out build/signoff/dmap_chan.bench -j $(CORES)

mutants:
	$(SIGNOFF) run signoff/dmap_top.toml --only mutants --out build/signoff/dmap_top.mutants -j $(CORES)
	$(SIGNOFF) run signoff/dmap_chan.toml --only mutants --out build/signoff/dmap_chan.mutants -j $(CORES)

coverage:
	$(SIGNOFF) run signoff/dmap_top.toml --only coverage --out build/signoff/dmap_top.coverage -j $(CORES)
	$(SIGNOFF) run signoff/dmap_chan.toml --only coverage --out build/signoff/dmap_chan.coverage -j $(CORES)

include model/murphi/models.mk
include flow/flow.mk
include flow/top.mk
include scripts/checks.mk
include scripts/grid.mk
include scripts/scan_flat.mk
include scripts/handoff.mk
include tb/llr_unit.mk
include tb/chan_taps.mk

# What CI runs on every landing: function checks and the flow side by side
ci: lock
	$(MAKE) --no-print-directory -j2 function ci-flow

# The unit bench and each level's bench, mutants and coverage run side by side: one after
# another they made CI's longest path (24 min 22 s for f3849ab), while the machine stood
# mostly idle (107 min of CPU time in all)
function:
	$(MAKE) --no-print-directory -j3 unit-benches $(addprefix function-,$(LEVELS))

# The unit benches, and the partition's bench on its two faults
unit-benches:
	$(MAKE) --no-print-directory llr-unit chan-taps chan-taps-bad

$(addprefix function-,$(LEVELS)): function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out build/signoff/$*.bench -j $(CORES)
	$(SIGNOFF) run signoff/$*.toml --only mutants --out build/signoff/$*.mutants -j $(CORES)
	$(SIGNOFF) run signoff/$*.toml --only coverage --out build/signoff/$*.coverage -j $(CORES)

clean:
	rm -rf build/*

# Both levels to GDS, sign-off of each, and the own checks on the final databases. The
# partition is built to its views first; its sign-off (CHAN_SIGNOFF_CORES) then runs beside
# the top's flow (NUM_CORES), which only reads those views. The top's sign-off starts only
# once the partition's has ended, since its power and levels checks read the partition's
# sign-off folder, which a running sign-off empties: a top whose flow ends first, as when
# only its last stages run again, would otherwise be judged against an empty folder. Every
# part runs even when an earlier one fails, and the target fails if any did.
signoff:
	$(MAKE) --no-print-directory -k chan-views; chan=$$?; \
	$(MAKE) --no-print-directory -k -j2 chan-signoff top-final; first=$$?; \
	$(MAKE) --no-print-directory -k top-signoff; top=$$?; \
	levels=$$(( first || top )); \
	$(MAKE) --no-print-directory -k checks; checks=$$?; \
	$(MAKE) --no-print-directory signoff-verdicts; verdicts=$$?; \
	echo "make signoff: partition views $$chan, sign-off runs $$levels, own checks $$checks, verdicts $$verdicts"; \
	test $$chan = 0 -a $$levels = 0 -a $$checks = 0 -a $$verdicts = 0

# signoff run exits 0 on SIGNOFF OPEN, so the verdict in each level's report is read too:
# anything but PASS, or a missing or unreadable report, fails
SIGNOFF_LEVELS ?= dmap_chan dmap_top
signoff-verdicts:
	python3 scripts/signoff_verdicts.py $(addprefix build/signoff/,$(SIGNOFF_LEVELS))

# Hand-off views of both levels: GDS, abstract, Liberty at SS, TT and FF, netlist,
# parasitics and constraints
TOP_VIEWS := $(TOP_WORK)/views
HANDOFF := build/handoff

$(TOP_VIEWS)/dmap_top_%.lib: $(TOP_RESULTS)/6_final.odb constraints/dmap_top.views.sdc \
    $(FLOW_SCRIPTS)/views_corner.tcl $(CHAN_VIEWS)/dmap_chan_%.lib
	$(call top_stage,views_corner.tcl,6_views_$*,VIEW_NAME=$* VIEW_CORNER=$(chan_view_corner_$*) \
	  VIEW_DIR=$(TOP_VIEWS) VIEW_SDC=$(CURDIR)/constraints/dmap_top.views.sdc \
	  VIEW_EXTRA_LIBS=$(CHAN_VIEWS)/dmap_chan_$*.lib)

# The top's own earliest-arrival twins, timed through each partition view and its twin
.PRECIOUS: $(TOP_VIEWS)/dmap_top_%.lib
$(TOP_VIEWS)/dmap_top_%_min.lib: $(TOP_VIEWS)/dmap_top_%.lib $(FLOW_SCRIPTS)/views_min.tcl \
    $(CHAN_VIEWS)/dmap_chan_%_min.lib
	$(call top_stage,views_min.tcl,6_views_$*_min,VIEW_NAME=$* VIEW_CORNER=$(chan_view_corner_$*) \
	  VIEW_DIR=$(TOP_VIEWS) VIEW_SDC=$(CURDIR)/constraints/dmap_top.views.sdc \
	  VIEW_EXTRA_LIBS=$(CHAN_VIEWS)/dmap_chan_$*.lib)

$(TOP_VIEWS)/dmap_top.lef: $(TOP_RESULTS)/6_final.odb $(FLOW_SCRIPTS)/abstract.tcl
	$(call top_stage,abstract.tcl,6_abstract,VIEW_DIR=$(TOP_VIEWS))

top-views: top-final
	$(FLOW_MAKE) $(TOP_VIEWS)/dmap_top.lef \
	  $(addprefix $(TOP_VIEWS)/dmap_top_,SS.lib TT.lib FF.lib SS_min.lib TT_min.lib FF_min.lib)

handoff: chan-views top-views
	$(FLOW_MAKE) handoff-folders
	ls -l $(HANDOFF)/*

# Each level's folder from views already built. The constraints are written out from the
# routed database, because the mode files source a helper of the sign-off tool that
# integration does not have. The kit has one set of extraction rules, so the one extraction
# is copied under each corner's name.
handoff_folder = work=build/$(1); results=$$work/results/asap7/$(1)/base; out=$(HANDOFF)/$(1); \
  rm -rf $$out && mkdir -p $$out && \
  cp $$work/final/$(1).gds $$work/views/$(1).lef $$work/views/$(1)_*.lib $$out/ && \
  cp $$results/6_final.v $$out/$(1).v && \
  for corner in SS TT FF; do cp $$results/6_final.spef $$out/$(1)_$$corner.spef || exit 1; done && \
  for mode in func shift; do $(call handoff_sdc,$(1),$$mode,$$out) || exit 1; done && \
  tclsh scripts/handoff_readme.tcl $$out $(1)

handoff-folders:
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_folder,$(level)) || exit 1;)
