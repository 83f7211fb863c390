# dmap_top: synthesis of the top with the partitions as black boxes
export DESIGN_NAME = dmap_top
export DESIGN_NICKNAME = dmap_top
export PLATFORM = asap7

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  clock_gate.v sync_2ff.v sram_256x128.v sram_256x256.v \
  top_csr.v top_dist.v top_fifo.v top_pending.v top_ports.v top_regs.v top_reset.v \
  top_ring.v top_skid.v dmap_top.v) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/chan_*.v)) $(PROJECT_ROOT)/rtl/dmap_chan.v
export SYNTH_BLACKBOXES = dmap_chan
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/synth_blackbox.tcl
export SDC_FILE = $(PROJECT_ROOT)/constraints/dmap_top.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Ring and record memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Partition views
# The top reads dmap_chan as an abstract and a slow timing model. Until the routed views
# exist, stand-ins written from the placed partition take their place: point
# TOP_CHAN_VIEWS at build/dmap_chan/views to switch.
export TOP_CHAN_VIEWS ?= $(PROJECT_ROOT)/build/dmap_top/stand_in
export TOP_CHAN_LEF = $(TOP_CHAN_VIEWS)/dmap_chan.lef
export TOP_CHAN_LIB = $(TOP_CHAN_VIEWS)/dmap_chan_SS.lib
export ADDITIONAL_LEFS += $(TOP_CHAN_LEF)

# Floorplan
# The core is the frozen outline of the specification's RTL freeze table, 1202.472 x 200.880
# um inside a die of 1204.632 x 203.040 um (6:1), which the die_area_um2 goal holds within
# 0.1%. It was sized to hold the four partitions, the four rings and the top's scan netlist
# grown by 15% for the clock tree, timing repair and the rings' hold buffers, at 53% of the
# core. Each run prints the utilization that its own netlist gives in that outline, and the
# stage stops if that passes TOP_UTILIZATION_LIMIT. Before run 021 the core was derived from
# each run's netlist, and the die drifted 0.29% over the frozen outline (run 020).
export TOP_CORE_SIZE = 1202.472 200.880
export TOP_UTILIZATION = 53
export TOP_UTILIZATION_LIMIT = 55
export TOP_CELL_GROWTH = 1.15
export TOP_CORE_MARGIN = 1.08
export TOP_MACRO_HALO = 2.16 1.08

# Pins
# Channel pins are placed by channel from these patterns, with N for the channel number
export TOP_PINS_WEST = csr_* reg_clk rst_n reg_rst_n scan_en test_mode scan_in*
export TOP_PINS_EAST = scan_out*
export TOP_PINS_COLUMN = eqN_*
export TOP_PINS_PARTITION = llrN_* decN_*

# Power grid
# M5 and M6 straps over the top's logic as in the partition, M7 straps that reach the
# partitions' M6 supply pins, and an M8 and M9 mesh for the bumps on a 50 um pitch. M8 and
# M9 carry only power, so their straps are as wide as the deck allows (2 um) at the widest
# spacing rule (1 um), a pair every 6 um ('Power grid' in doc/specification.rst). The M7
# pitch is the copies' pitch (299.472 um) over 34, and pdn_top.tcl sets its offset so that a
# strap pair stands on the centre of every copy's supply pins.
export TOP_M5_STRAP_PITCH = 2.7
export TOP_M6_STRAP_PITCH = 5.4
export TOP_MACRO_STRAP_PITCH = 2.7
export TOP_M7_STRAP_PITCH = 8.808
export TOP_MESH_STRAP_WIDTH = 1.98
export TOP_MESH_STRAP_SPACING = 1.02
export TOP_MESH_STRAP_PITCH = 6.0

# Scan
export TOP_LOCKUP_LATCH = DLLx1_ASAP7_75t_L
export TOP_SYNC_FIRST_STAGE = *.first_stage*

# Placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0

# Partition views from the clock tree on
# The routed partition's abstract and one-corner Liberty views replace the stand-ins before
# the clock tree. The abstract's obstructions cover its pins, so the flow reads a run-time
# copy (TOP_OPEN_LEF) in which each obstruction is cut back TOP_PIN_CLEARANCE um around every
# pin shape.
export TOP_ROUTED_VIEWS ?= $(PROJECT_ROOT)/build/dmap_chan/views
export TOP_OPEN_LEF = $(PROJECT_ROOT)/build/dmap_top/chan_views/dmap_chan_open.lef
export TOP_PIN_CLEARANCE = 0.1
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/dmap_chan/final/dmap_chan.gds

# The typical corner, for the top's own TT timing view (make top-views)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Timing corners from the clock tree on, with the macros' typical views and the partition's
# view of each corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TOP_ROUTED_VIEWS)/dmap_chan_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TOP_ROUTED_VIEWS)/dmap_chan_FF.lib

# Clock tree
# A hand-laid trunk of repeaters along the north strip, 16 um above the partitions, feeds a
# tap in each region and each partition's clock pin. 100 um between repeaters is near the
# fastest spacing for M5 at the slow corner (about 54 ps a stage).
export TOP_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export TOP_CLOCK_REPEATER = BUFx16f_ASAP7_75t_L
export TOP_CLOCK_REPEATER_DISTANCE = 100
export TOP_CLOCK_TRUNK_OFFSET = 16
export TOP_CLOCK_PIN_OFFSET = 3

# Balance through the hierarchy
# A balance buffer in a chain adds about 24 ps at the slow corner. The step is taken larger,
# so that each pass stops short of the target and none overshoots it.
export TOP_BALANCE_BUFFER = BUFx4_ASAP7_75t_L
export TOP_BALANCE_STEP = 40
export TOP_BALANCE_PASSES = 8
export TOP_SKEW_TOLERANCE = 15

# Partition clock lead (useful skew)
# After routing, 208 of the 229 setup misses of run 013 (with the trunk's parasitics read)
# started at partition outputs, whose budget leaves the top about 350 ps for its logic, worst
# u_chan0/in_ready into the distributor at -49.3 ps; the paths into the partitions had 87 ps
# of setup to spare, and the partitions' outputs 39 ps of hold at FF. The balance therefore
# leaves each partition's registers this many ps ahead of the top's registers (slow corner).
export TOP_CHAN_CLOCK_LEAD = 40

# Sign-off holds clock pins to 60 ps at the typical corner, which the flow does not load, so
# the tree is held at the slow corner instead. Run 016's lockup latch read 67.3 ps at SS and
# 61.3 ps at TT, so the SS bound is the TT limit itself.
export TOP_CLOCK_SLEW_LIMIT = 60
# Slow pins further apart than this take buffers of their own (about a BUFx12's reach at SS)
export TOP_CLOCK_SLEW_RADIUS = 20

# Ring taps, 50 ps ahead of the registers that write the rings, which covers their input hold
export TOP_RING_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export TOP_RING_TAP_LEAD = 50
export TOP_RING_FEED_MARGIN = 90

# Timing repair after the tree (ps)
# The hold margin covers the 4 to 6 ps by which hold across a partition's edge reads worse in
# flat timing than on its views. At 10 ps, 8,000 endpoints (scan hops and port inputs) came
# within it and took 10,000 hold buffers.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5
# Hold margin of the paths from input ports (flow/scripts/timing_top.tcl, mend_hold)
export TOP_PORT_HOLD_MARGIN = 25
export TNS_END_PERCENT = 100

# Setup repair is bounded. The misses after the tree are partition outputs (in_ready,
# out_valid, cfg_idle) into the distributors' clock gate enables and counters, and on the
# stand-in trial 100 moves took WNS from -284 to -155 ps and then gained little each.
export TOP_SETUP_REPAIR_ITERATIONS = 300

# Hold repair is bounded by its buffers, and the endpoints it leaves get buffers of their own
# where setup has 60 ps to spare. The 480 input ports need up to 95 ps each at the slow
# corner, since their -min 0 counts from the mean clock arrival and the 5% derates on 700 ps
# of tree share no common path with the capturing register, so the bound is set high.
export TOP_HOLD_BUFFER_PERCENT = 15
export TOP_HOLD_BUFFER = BUFx2_ASAP7_75t_L
export TOP_HOLD_MEND_PASSES = 10

# Hold buffers stay out of the fan-in of the clock-gate enables, this many cells deep
# (flow/scripts/timing_top.tcl, repair_hold)
export TOP_ENABLE_CONE_LEVELS = 4

# Electrical repair margins at global route (%): see flow/scripts/global_route_top.tcl
export TOP_GRT_SLEW_MARGIN = 40
export TOP_GRT_CAP_MARGIN = 20
export TOP_HOLD_MEND_SETUP = 60

# ECO on the routed database (flow/scripts/eco_top.tcl), in ps
# Clock groups and leaves are brought within the tolerance of their target by threshold
# swaps of their own buffers, at about the step each; clock pins over the slew bound get a
# faster driver; data cells are swapped only where the other check keeps its guard.
export TOP_ECO_CLOCK_TOLERANCE = 8
export TOP_ECO_CLOCK_STEP = 4
export TOP_ECO_CLOCK_SLEW = 70
export TOP_ECO_PASSES = 8
export TOP_ECO_HOLD_GUARD = 5
export TOP_ECO_SETUP_GUARD = 20

# Useful-skew ECO (ps; flow/scripts/eco_skew.tcl): clock cells above a setup miss's capture
# take slower thresholds while every register and gate below keeps TOP_ECO_SKEW_HOLD of hold
# slack and TOP_ECO_SKEW_SETUP of setup slack on what it launches. A region leaf drives up to
# five gates of about 40 registers each; the trunk's cells, above TOP_ECO_SKEW_SINKS, stay.
# At a 6 ps hold floor and no credit, run 021's first top ECO left 41 misses (worst -23.2 ps),
# each further swap taking some register's hold a few tenths of a ps lower or under 0. The
# routed hold ECO (flow/scripts/eco_hold_route_top.tcl) mends inputs with setup to spare.
export TOP_ECO_SKEW_PASSES = 6
export TOP_ECO_SKEW_HOLD = 2
export TOP_ECO_SKEW_SETUP = 5
export TOP_ECO_SKEW_SINKS = 400
export TOP_ECO_SKEW_HOLD_CREDIT = 12
# The routed hold ECO (flow/scripts/eco_hold_route_top.tcl) times the partitions' early
# arcs from their earliest-arrival views. Its guard of 5 ps covers the 2.0 ps by which flat
# timing read the worst skid input (g_channel[0] skid_data[27]) below the views at FF on run
# 022 (-83.5 against -81.5 ps). Inputs short by over 15 ps with 150 ps of setup take the
# kit's hold buffer HB4xp67, so the 83.5 ps miss takes three cells in as many passes.
# Touch-up of late registers through the hierarchy (flow/scripts/eco_touchup_top.tcl): the
# requirements' 100 ps of skew through the hierarchy, less a guard for the partition's
# earliest register, which the session takes from its view rather than from its netlist
export TOP_HIERARCHY_SPREAD = 100
export TOP_SPREAD_GUARD = 8
# 1.05 / 0.95: on run 022 at SS this put u_chan3's earliest register at 665.8 ps against 682.2
# ps in flat timing, so that the limit errs early
export TOP_CHAN_INSERTION_SCALE = 1.105
export TOP_SPREAD_LEVELS = 8
export TOP_ECO_HOLD_ROUTE_PASSES = 5
export TOP_ECO_HOLD_ROUTE_GUARD = 5
export TOP_HOLD_DELAY_CELL = HB4xp67_ASAP7_75t_R
# The route repair's hold guard (flow/scripts/eco_route_repair_top.tcl): its route runs whole.
# On run 023 the hold ECO mended every input to 5 ps on the wires before its own whole route,
# and the final stage then read skid_data[21] of channel 0 at +0.2 ps at FF
export TOP_ROUTE_REPAIR_HOLD_GUARD = 8
export TOP_HOLD_DELAY_SHORTFALL = 15
export TOP_HOLD_DELAY_SETUP = 150
