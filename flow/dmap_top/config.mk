# dmap_top: synthesis of the top with the partitions as black boxes
export DESIGN_NAME = dmap_top
export DESIGN_NICKNAME = dmap_top
export PLATFORM = asap7

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  clock_gate.v sync_2ff.v sram_256x128.v sram_256x256.v \
  top_csr.v top_dist.v top_fifo.v top_pending.v top_ports.v top_reset.v \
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
