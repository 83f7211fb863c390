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

# The area script of ABC maps for delay and builds fast adders; the speed script left most
# adds as carry chains, about 1.2 ns for 36 bits after placement
export ABC_AREA = 1

# Record memory
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan
# The core is the frozen outline of the specification's RTL freeze table, 200.232 x 133.650
# um inside a die of 202.392 x 135.810 um (1.5:1), which the die_area_um2 goal holds within
# 0.1%. It was sized to hold the scan netlist grown by 15% for the clock tree, timing repair
# and the macros' hold buffers, with the four record macros, at 53% of the core. Each run
# prints the utilization that its own netlist gives in that outline, and the stage stops if
# that passes CHAN_UTILIZATION_LIMIT.
export CHAN_CORE_SIZE = 200.232 133.650
export CHAN_UTILIZATION = 53
export CHAN_UTILIZATION_LIMIT = 55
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
# Straps follow the current density ('Power grid' in doc/specification.rst). M5 pairs at
# 2.7 um keep every M1 and M2 rail segment within 1.35 um of a via stack, and a rail stub cut
# by a macro halo within 2.7 um. On run 017's placement OpenROAD's solver read the worst drop
# away from the clock gates at 26.8 mV with run 013's 5.4 um, 11.8 mV with 2.7 um and 7.1 mV
# with 1.35 um. At 1.35 um (run 017b) detailed routing stalled at 247 markers around the
# stacks under the record lines' clock gates above the middle records. M6 stays at 5.4 um,
# since it carries the supply pins that the top feeds. Each record macro draws 4 mW over
# 1,404 um2 (2.85 W/mm2) through its M4 supply bars alone, so M5 crosses them at 2.7 um too.
export CHAN_M5_STRAP_PITCH = 2.7
export CHAN_M6_STRAP_PITCH = 5.4
export CHAN_MACRO_STRAP_PITCH = 2.7

# Placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0

# Electrical repair keeps a margin under the slew limits, since run 013's test-enable net
# (one OR2x2 to 46 clock-gate SE pins over 90 um) passed repair unbuffered and read 0.328 ns
# against 0.32 ns after routing
export CHAN_SLEW_MARGIN = 20

# Setup repair at placement, bounded since each move takes seconds with 1,000 and more
# failing endpoints
export CHAN_PLACE_REPAIR_ITERATIONS = 100

# Timing corners from the clock tree on, the record macro's typical view in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree
# Branches are balanced with small buffers in front of the early clock gates. The record
# macros are tapped 50 ps ahead of their launching registers, which covers their input hold,
# each through a buffer of its own. The tree is built of SLVT buffers, since on-chip
# variation takes 5% of the insertion delay at each end of a path, and the LVT tree of run 010
# had 425 to 490 ps of it.
export CHAN_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export CHAN_CLOCK_BUFFER_REACH = 20
export CHAN_CLOCK_MACRO_CLEARANCE = 5
export CHAN_BALANCE_BUFFER = BUFx2_ASAP7_75t_L
export CHAN_BALANCE_PASSES = 8
export CHAN_SKEW_TOLERANCE = 15
export CHAN_MACRO_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export CHAN_MACRO_TAP_LEAD = 50
export CHAN_MACRO_FEED_MARGIN = 90
export CHAN_MACRO_FEED_WINDOW = 60

# Timing repair after the tree (ps)
# The hold margin covers the block's hold being a few ps worse in flat timing at the top
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# Setup repair is bounded, since the misses of run 004 are whole pipeline stages that no
# resizing closes, and each move took about 9 s after the tree with 1,600 failing endpoints
export CHAN_SETUP_REPAIR_ITERATIONS = 100

# Hold repair is bounded by its buffers. On run 004 it fixed all but one scan input within
# 1,200 buffers and then kept adding buffers that changed nothing.
export CHAN_HOLD_BUFFER_PERCENT = 2

# Endpoints that hold repair leaves get buffers of their own, where setup has 60 ps to spare
export CHAN_HOLD_BUFFER = BUFx2_ASAP7_75t_L
export CHAN_HOLD_MEND_PASSES = 6
export CHAN_HOLD_MEND_SETUP = 60

# Hold ECO on the routed database (ps): misses and paths within the guard at the fast corner
# take slower thresholds where setup keeps the margin (flow/scripts/eco_chan.tcl). Run 017's
# sign-off missed hold by 1.2 ps at FF on six scan hops that its ECO did not look at.
export CHAN_ECO_HOLD_GUARD = 3
export CHAN_ECO_HOLD_SETUP = 30

# Useful-skew ECO on the routed clock tree (ps; flow/scripts/eco_skew.tcl): clock cells on a
# setup miss's capture path take slower thresholds while every register below them keeps
# CHAN_ECO_SKEW_HOLD of hold slack on its inputs and CHAN_ECO_SKEW_SETUP of setup slack on
# the paths it launches. At a 6 ps hold floor run 021's first ECO stopped with 27 misses
# (worst -12.6 ps), every further swap taking a record register's scan input under it, and
# at 2 and 5 ps with 10 misses (worst -10.5 ps); the ECO's own timing read the same slacks
# as sign-off on run 020 (-12.89 and -1.32 ps), so floors of 1 ps are kept, and the hold
# round after the skew slows the scan hops that the skew leaves short. A gate branch holds up to about 40 registers, so cells with more
# than CHAN_ECO_SKEW_SINKS below them, the trunk's, are left alone.
export CHAN_ECO_SKEW_PASSES = 6
export CHAN_ECO_SKEW_HOLD = 1
export CHAN_ECO_SKEW_SETUP = 1
export CHAN_ECO_SKEW_SINKS = 64
# Hold credit (ps) of inputs with CHAN_HOLD_MEND_SETUP of setup to spare, which the routed
# hold ECO mends (flow/scripts/eco_hold_route_chan.tcl): at the 1 ps floor without it, run
# 021's skew stopped with 7 misses (worst -5.9 ps), each further swap taking a record's scan
# hop under the floor. A BUFx2 beside the pin adds about 10 ps at FF, and the routed ECO
# takes up to CHAN_ECO_HOLD_ROUTE_PASSES buffers in a row, to CHAN_ECO_HOLD_ROUTE_GUARD.
export CHAN_ECO_SKEW_HOLD_CREDIT = 12
export CHAN_ECO_HOLD_ROUTE_PASSES = 3
export CHAN_ECO_HOLD_ROUTE_GUARD = 3
# Cells within this reach (um) of a new hold buffer have their nets routed again. At 1 um
# (440 cells, 844 nets) the detailed route's first iteration took 25 min on 10 threads and
# still stopped with DRT-1231 on u_out.entry_zero[4]/SI, as it had without the reach, so the
# reach is 0 and that pin's net is routed again from the start (eco_hold_route_chan.tcl).
export CHAN_ECO_HOLD_ROUTE_REACH = 0
export CHAN_ECO_HOLD_ROUTE_PINS = u_out.entry_zero\\[4\\]$$_DFFE_PN_/SI

# Setup touch-up after the routed hold ECO (ps; flow/scripts/eco_touchup_chan.tcl): cells on
# paths under the guard at SS go to SLVT where their output keeps the hold margin
export CHAN_ECO_TOUCHUP_GUARD = 3
export CHAN_ECO_TOUCHUP_HOLD = 5
# Endpoints still under 0 ps then take a slower capture clock where every register and gate
# below the slowed clock cell keeps CHAN_ECO_TOUCHUP_SKEW_HOLD of hold slack at either corner.
# The flow's extraction read the partition's slack within 0.1 ps of sign-off's (run 024's clean
# rebuild: -0.12 against -0.1 ps; run 021: +1.6 against +1.58 ps), and flat timing of both
# levels read its worst hold at +1.7 ps at FF (run 023c), no lower than the partition's own
# worst alone (+1.6 ps), so 3 ps keeps margin against both. Run 024's four candidate cells
# left 1.6 to 3.3 ps there.
export CHAN_ECO_TOUCHUP_SKEW_HOLD = 3

# Slew ECO on the routed database (ps; flow/scripts/eco_slew_chan.tcl): a buffer that drives a
# pin over the guard at either corner gets a twin for half its loads. The guard keeps the
# 20 ps of CHAN_SLEW_MARGIN under the 320 ps limit.
export CHAN_ECO_SLEW_GUARD = 300
