# Power grid via stacks of both levels, on the floorplans' grids

GRID_CHAN_ODB ?= $(CHAN_RESULTS)/2_floorplan.odb
GRID_TOP_ODB ?= $(TOP_RESULTS)/2_floorplan.odb
GRID_CHECK := openroad -exit -no_init -no_splash -threads 1 $(CURDIR)/scripts/check_grid.tcl

.PHONY: grid-stacks grid-stacks-bad ir-estimate-chan

grid-stacks:
	GRID_DATABASE=$(GRID_CHAN_ODB) $(GRID_CHECK)
	GRID_DATABASE=$(GRID_TOP_ODB) GRID_PAIRS="{M2 M5} {M5 M6} {M6 M7} {M7 M8} {M8 M9}" $(GRID_CHECK)

# The check must fail on a grid with one via of a stack removed
grid-stacks-bad:
	mkdir -p build/checks/grid
	GRID_DATABASE=$(GRID_CHAN_ODB) GRID_BAD_DATABASE=build/checks/grid/stack_removed.odb \
	  openroad -exit -no_init -no_splash -threads 1 tests/cases/grid_stack_removed.tcl
	! GRID_DATABASE=build/checks/grid/stack_removed.odb $(GRID_CHECK)

# OpenROAD's own static IR estimate of the partition at a placed stage, for judging a grid before
# routing, at the partition's sign-off power (run 013: 56.6 mW, 16 mW of it in the records)
IR_ESTIMATE_DATABASE ?= 4_cts.odb
IR_ESTIMATE_POWER_MW ?= 56.6

ir-estimate-chan:
	$(CHAN_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate \
	  IR_DATABASE=$(CHAN_RESULTS)/$(IR_ESTIMATE_DATABASE) IR_POWER_MW=$(IR_ESTIMATE_POWER_MW) \
	  IR_MACRO_MW="fakeram_256x128 4.0" IR_OUT=$(CHAN_WORK)/ir_estimate/$(basename $(IR_ESTIMATE_DATABASE))
