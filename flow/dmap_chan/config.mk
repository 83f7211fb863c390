# dmap_chan partition
export DESIGN_NAME = dmap_chan
export DESIGN_NICKNAME = dmap_chan
export PLATFORM = asap7

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, clock_gate.v sram_256x128.v) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/chan_*.v)) \
                       $(PROJECT_ROOT)/rtl/dmap_chan.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/dmap_chan.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Record memory
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan
# The outline is sized from the synthesized scan netlist, with 15% for the clock tree,
# timing repair and the macros' hold buffers, at 53% of the core for cells, taps and
# macros, 1.5 times as wide as tall.
export CHAN_UTILIZATION = 53
export CHAN_ASPECT_RATIO = 1.5
export CHAN_CELL_GROWTH = 1.15
export CHAN_CORE_MARGIN = 1.08
export CHAN_MACRO_HALO = 2.16 1.08

# Pins
export CHAN_PINS_WEST = in_* scan_in*
export CHAN_PINS_SOUTH = out_*
export CHAN_PINS_NORTH = cfg_* clk rst_n scan_en test_mode
export CHAN_PINS_EAST = scan_out*

# Power grid
# M5 and M6 straps at 5.4 um over the logic, and M5 at 2.7 um over each record macro,
# which draws 4 mW over 1,404 um2 (2.85 W/mm2) through its M4 supply bars alone.
export CHAN_STRAP_PITCH = 5.4
export CHAN_MACRO_STRAP_PITCH = 2.7

# Placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
