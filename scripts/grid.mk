# Power grid via stacks of both levels, on the floorplans' grids

GRID_CHAN_ODB ?= $(CHAN_RESULTS)/2_floorplan.odb
GRID_TOP_ODB ?= $(TOP_RESULTS)/2_floorplan.odb
GRID_CHECK := openroad -exit -no_init -no_splash -threads 1 $(CURDIR)/scripts/check_grid.tcl

.PHONY: grid-stacks grid-stacks-bad

grid-stacks:
	GRID_DATABASE=$(GRID_CHAN_ODB) $(GRID_CHECK)
	GRID_DATABASE=$(GRID_TOP_ODB) GRID_PAIRS="{M2 M5} {M5 M6} {M6 M7} {M7 M8} {M8 M9}" $(GRID_CHECK)

# The check must fail on a grid with one via of a stack removed
grid-stacks-bad:
	mkdir -p build/checks/grid
	GRID_DATABASE=$(GRID_CHAN_ODB) GRID_BAD_DATABASE=build/checks/grid/stack_removed.odb \
	  openroad -exit -no_init -no_splash -threads 1 tests/cases/grid_stack_removed.tcl
	! GRID_DATABASE=build/checks/grid/stack_removed.odb $(GRID_CHECK)
