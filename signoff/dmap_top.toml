# Top level dmap_top with the four dmap_chan partitions as hardened blocks
include = "signoff/dmap_top.limits.toml"
design = "designs/dmap_top.json"
patience = 6

[files]
synth = "build/dmap_top/results/asap7/dmap_top/base/1_2_yosys.v"
odb = "build/dmap_top/final/dmap_top.odb"
gds = "build/dmap_top/final/dmap_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmap_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmap_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# The top is built with a copy of the partition's abstract whose obstructions are cut back
# around the pins (flow/scripts/views_top.tcl), so that copy is the one the layout was made with
[[macro]]
name = "dmap_chan"
lef = "build/dmap_top/chan_views/dmap_chan_open.lef"
gds = "build/dmap_chan/final/dmap_chan.gds"
lib = { slow = "build/dmap_chan/views/dmap_chan_SS.lib", typical = "build/dmap_chan/views/dmap_chan_TT.lib", fast = "build/dmap_chan/views/dmap_chan_FF.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on the scan chains, one at each change of clock domain and in front of each partition, hold the shifted bit for half a cycle"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "dmap_chan/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched in the flow, after synthesis; the partitions' scan_in pins, tied in the RTL, are driven by the chains in the layout and are not read while scan_en is low"

# Crossings between clk and reg_clk (rtl/top_csr.v, rtl/top_reset.v)
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.req_level", "u_csr.ack_level", "u_csr.armed"]
reason = "four-phase level handshake of the register port: req_level into clk, ack_level and armed into reg_clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.held_write", "u_csr.held_addr", "u_csr.held_wdata"]
reason = "held access fields, stable while req_level is high; clk captures them through the access clock gate, whose enable follows from u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_csr.rdata_hold"]
reason = "held read data, stable while ack_level is high; reg_clk takes it into csr_rdata only when u_ack_sync has seen ack_level"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each into its own two-stage reset synchronizer in top_reset"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*_u_chan0"]
modes = ["func"]
reason = "scan path: the lockup latches in front of the west partition hold the last reg_clk flop's bit; in the functional mode scan_en keeps every partition flop on its D pin, so scan_in is not read, and in shift both clocks are the tester's one shift clock"

# Ports the locked limits leave open: clocks, resets, test ports, and every port in shift
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Feed points on the M9 straps under each bump, written by make top-bumps
[power]
sources.VDD = [["M9", 27.280, 26.520], ["M9", 27.280, 126.520], ["M9", 81.280, 76.520], ["M9", 70.480, 76.520], ["M9", 81.280, 176.520], ["M9", 70.480, 176.520], ["M9", 134.898, 26.520], ["M9", 124.480, 26.520], ["M9", 134.898, 126.520], ["M9", 124.480, 126.520], ["M9", 178.480, 76.520], ["M9", 178.480, 176.520], ["M9", 232.480, 26.520], ["M9", 221.680, 26.520], ["M9", 232.480, 126.520], ["M9", 221.680, 126.520], ["M9", 275.680, 76.520], ["M9", 275.680, 176.520], ["M9", 329.680, 26.520], ["M9", 319.498, 26.520], ["M9", 329.680, 126.520], ["M9", 319.498, 126.520], ["M9", 383.680, 76.520], ["M9", 372.880, 76.520], ["M9", 383.680, 176.520], ["M9", 372.880, 176.520], ["M9", 426.880, 26.520], ["M9", 426.880, 126.520], ["M9", 480.880, 76.520], ["M9", 470.098, 76.520], ["M9", 480.880, 176.520], ["M9", 470.098, 176.520], ["M9", 534.698, 26.520], ["M9", 524.080, 26.520], ["M9", 534.698, 126.520], ["M9", 524.080, 126.520], ["M9", 578.080, 76.520], ["M9", 578.080, 176.520], ["M9", 632.080, 26.520], ["M9", 621.280, 26.520], ["M9", 632.080, 126.520], ["M9", 621.280, 126.520], ["M9", 685.298, 76.520], ["M9", 675.280, 76.520], ["M9", 685.298, 176.520], ["M9", 675.280, 176.520], ["M9", 729.280, 26.520], ["M9", 729.280, 126.520], ["M9", 783.280, 76.520], ["M9", 772.480, 76.520], ["M9", 783.280, 176.520], ["M9", 772.480, 176.520], ["M9", 826.480, 26.520], ["M9", 826.480, 126.520], ["M9", 880.480, 76.520], ["M9", 869.898, 76.520], ["M9", 880.480, 176.520], ["M9", 869.898, 176.520], ["M9", 934.480, 26.520], ["M9", 923.680, 26.520], ["M9", 934.480, 126.520], ["M9", 923.680, 126.520], ["M9", 977.680, 76.520], ["M9", 977.680, 176.520], ["M9", 1031.680, 26.520], ["M9", 1020.880, 26.520], ["M9", 1031.680, 126.520], ["M9", 1020.880, 126.520], ["M9", 1085.098, 76.520], ["M9", 1074.880, 76.520], ["M9", 1085.098, 176.520], ["M9", 1074.880, 176.520], ["M9", 1128.880, 26.520], ["M9", 1128.880, 126.520], ["M9", 1182.880, 76.520], ["M9", 1172.080, 76.520], ["M9", 1182.880, 176.520], ["M9", 1172.080, 176.520]]
sources.VSS = [["M9", 34.998, 76.520], ["M9", 24.680, 76.520], ["M9", 34.998, 176.520], ["M9", 24.680, 176.520], ["M9", 78.680, 26.520], ["M9", 78.680, 126.520], ["M9", 132.680, 76.520], ["M9", 121.880, 76.520], ["M9", 132.680, 176.520], ["M9", 121.880, 176.520], ["M9", 175.880, 26.520], ["M9", 175.880, 126.520], ["M9", 229.880, 76.520], ["M9", 219.598, 76.520], ["M9", 229.880, 176.520], ["M9", 219.598, 176.520], ["M9", 283.880, 26.520], ["M9", 273.080, 26.520], ["M9", 283.880, 126.520], ["M9", 273.080, 126.520], ["M9", 327.080, 76.520], ["M9", 327.080, 176.520], ["M9", 381.080, 26.520], ["M9", 370.280, 26.520], ["M9", 381.080, 126.520], ["M9", 370.280, 126.520], ["M9", 434.798, 76.520], ["M9", 424.280, 76.520], ["M9", 434.798, 176.520], ["M9", 424.280, 176.520], ["M9", 478.280, 26.520], ["M9", 478.280, 126.520], ["M9", 532.280, 76.520], ["M9", 521.480, 76.520], ["M9", 532.280, 176.520], ["M9", 521.480, 176.520], ["M9", 575.480, 26.520], ["M9", 575.480, 126.520], ["M9", 629.480, 76.520], ["M9", 619.398, 76.520], ["M9", 629.480, 176.520], ["M9", 619.398, 176.520], ["M9", 683.480, 26.520], ["M9", 672.680, 26.520], ["M9", 683.480, 126.520], ["M9", 672.680, 126.520], ["M9", 726.680, 76.520], ["M9", 726.680, 176.520], ["M9", 780.680, 26.520], ["M9", 769.998, 26.520], ["M9", 780.680, 126.520], ["M9", 769.998, 126.520], ["M9", 834.598, 76.520], ["M9", 823.880, 76.520], ["M9", 834.598, 176.520], ["M9", 823.880, 176.520], ["M9", 877.880, 26.520], ["M9", 877.880, 126.520], ["M9", 931.880, 76.520], ["M9", 921.080, 76.520], ["M9", 931.880, 176.520], ["M9", 921.080, 176.520], ["M9", 985.198, 26.520], ["M9", 975.080, 26.520], ["M9", 985.198, 126.520], ["M9", 975.080, 126.520], ["M9", 1029.080, 76.520], ["M9", 1029.080, 176.520], ["M9", 1083.080, 26.520], ["M9", 1072.280, 26.520], ["M9", 1083.080, 126.520], ["M9", 1072.280, 126.520], ["M9", 1126.280, 76.520], ["M9", 1126.280, 176.520], ["M9", 1180.280, 26.520], ["M9", 1169.798, 26.520], ["M9", 1180.280, 126.520], ["M9", 1169.798, 126.520]]
