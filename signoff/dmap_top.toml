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
sources.VDD = [["M9", 35.662, 18.655], ["M9", 35.662, 22.655], ["M9", 35.662, 26.655], ["M9", 35.662, 30.655], ["M9", 35.662, 34.655], ["M9", 30.080, 18.655], ["M9", 30.080, 22.655], ["M9", 30.080, 26.655], ["M9", 30.080, 30.655], ["M9", 30.080, 34.655], ["M9", 24.080, 18.655], ["M9", 24.080, 22.655], ["M9", 24.080, 26.655], ["M9", 24.080, 30.655], ["M9", 24.080, 34.655], ["M9", 35.662, 118.655], ["M9", 35.662, 122.655], ["M9", 35.662, 126.655], ["M9", 35.662, 130.655], ["M9", 35.662, 134.655], ["M9", 30.080, 118.655], ["M9", 30.080, 122.655], ["M9", 30.080, 126.655], ["M9", 30.080, 130.655], ["M9", 30.080, 134.655], ["M9", 24.080, 118.655], ["M9", 24.080, 122.655], ["M9", 24.080, 126.655], ["M9", 24.080, 130.655], ["M9", 24.080, 134.655], ["M9", 84.080, 68.655], ["M9", 84.080, 72.655], ["M9", 84.080, 76.655], ["M9", 84.080, 80.655], ["M9", 84.080, 84.655], ["M9", 78.080, 68.655], ["M9", 78.080, 72.655], ["M9", 78.080, 76.655], ["M9", 78.080, 80.655], ["M9", 78.080, 84.655], ["M9", 72.080, 68.655], ["M9", 72.080, 72.655], ["M9", 72.080, 76.655], ["M9", 72.080, 80.655], ["M9", 72.080, 84.655], ["M9", 84.080, 168.655], ["M9", 84.080, 172.655], ["M9", 84.080, 176.655], ["M9", 84.080, 180.655], ["M9", 84.080, 184.655], ["M9", 78.080, 168.655], ["M9", 78.080, 172.655], ["M9", 78.080, 176.655], ["M9", 78.080, 180.655], ["M9", 78.080, 184.655], ["M9", 72.080, 168.655], ["M9", 72.080, 172.655], ["M9", 72.080, 176.655], ["M9", 72.080, 180.655], ["M9", 72.080, 184.655], ["M9", 132.080, 18.655], ["M9", 132.080, 22.655], ["M9", 132.080, 26.655], ["M9", 132.080, 30.655], ["M9", 132.080, 34.655], ["M9", 126.080, 18.655], ["M9", 126.080, 22.655], ["M9", 126.080, 26.655], ["M9", 126.080, 30.655], ["M9", 126.080, 34.655], ["M9", 120.652, 18.655], ["M9", 120.652, 22.655], ["M9", 120.652, 26.655], ["M9", 120.652, 30.655], ["M9", 120.652, 34.655], ["M9", 132.080, 118.655], ["M9", 132.080, 122.655], ["M9", 132.080, 126.655], ["M9", 132.080, 130.655], ["M9", 132.080, 134.655], ["M9", 126.080, 118.655], ["M9", 126.080, 122.655], ["M9", 126.080, 126.655], ["M9", 126.080, 130.655], ["M9", 126.080, 134.655], ["M9", 120.652, 118.655], ["M9", 120.652, 122.655], ["M9", 120.652, 126.655], ["M9", 120.652, 130.655], ["M9", 120.652, 134.655], ["M9", 185.662, 68.655], ["M9", 185.662, 72.655], ["M9", 185.662, 76.655], ["M9", 185.662, 80.655], ["M9", 185.662, 84.655], ["M9", 180.080, 68.655], ["M9", 180.080, 72.655], ["M9", 180.080, 76.655], ["M9", 180.080, 80.655], ["M9", 180.080, 84.655], ["M9", 174.080, 68.655], ["M9", 174.080, 72.655], ["M9", 174.080, 76.655], ["M9", 174.080, 80.655], ["M9", 174.080, 84.655], ["M9", 185.662, 168.655], ["M9", 185.662, 172.655], ["M9", 185.662, 176.655], ["M9", 185.662, 180.655], ["M9", 185.662, 184.655], ["M9", 180.080, 168.655], ["M9", 180.080, 172.655], ["M9", 180.080, 176.655], ["M9", 180.080, 180.655], ["M9", 180.080, 184.655], ["M9", 174.080, 168.655], ["M9", 174.080, 172.655], ["M9", 174.080, 176.655], ["M9", 174.080, 180.655], ["M9", 174.080, 184.655], ["M9", 234.080, 18.655], ["M9", 234.080, 22.655], ["M9", 234.080, 26.655], ["M9", 234.080, 30.655], ["M9", 234.080, 34.655], ["M9", 228.080, 18.655], ["M9", 228.080, 22.655], ["M9", 228.080, 26.655], ["M9", 228.080, 30.655], ["M9", 228.080, 34.655], ["M9", 222.080, 18.655], ["M9", 222.080, 22.655], ["M9", 222.080, 26.655], ["M9", 222.080, 30.655], ["M9", 222.080, 34.655], ["M9", 234.080, 118.655], ["M9", 234.080, 122.655], ["M9", 234.080, 126.655], ["M9", 234.080, 130.655], ["M9", 234.080, 134.655], ["M9", 228.080, 118.655], ["M9", 228.080, 122.655], ["M9", 228.080, 126.655], ["M9", 228.080, 130.655], ["M9", 228.080, 134.655], ["M9", 222.080, 118.655], ["M9", 222.080, 122.655], ["M9", 222.080, 126.655], ["M9", 222.080, 130.655], ["M9", 222.080, 134.655], ["M9", 282.080, 68.655], ["M9", 282.080, 72.655], ["M9", 282.080, 76.655], ["M9", 282.080, 80.655], ["M9", 282.080, 84.655], ["M9", 276.080, 68.655], ["M9", 276.080, 72.655], ["M9", 276.080, 76.655], ["M9", 276.080, 80.655], ["M9", 276.080, 84.655], ["M9", 270.652, 68.655], ["M9", 270.652, 72.655], ["M9", 270.652, 76.655], ["M9", 270.652, 80.655], ["M9", 270.652, 84.655], ["M9", 282.080, 168.655], ["M9", 282.080, 172.655], ["M9", 282.080, 176.655], ["M9", 282.080, 180.655], ["M9", 282.080, 184.655], ["M9", 276.080, 168.655], ["M9", 276.080, 172.655], ["M9", 276.080, 176.655], ["M9", 276.080, 180.655], ["M9", 276.080, 184.655], ["M9", 270.652, 168.655], ["M9", 270.652, 172.655], ["M9", 270.652, 176.655], ["M9", 270.652, 180.655], ["M9", 270.652, 184.655], ["M9", 335.662, 18.655], ["M9", 335.662, 22.655], ["M9", 335.662, 26.655], ["M9", 335.662, 30.655], ["M9", 335.662, 34.655], ["M9", 330.080, 18.655], ["M9", 330.080, 22.655], ["M9", 330.080, 26.655], ["M9", 330.080, 30.655], ["M9", 330.080, 34.655], ["M9", 324.080, 18.655], ["M9", 324.080, 22.655], ["M9", 324.080, 26.655], ["M9", 324.080, 30.655], ["M9", 324.080, 34.655], ["M9", 335.662, 118.655], ["M9", 335.662, 122.655], ["M9", 335.662, 126.655], ["M9", 335.662, 130.655], ["M9", 335.662, 134.655], ["M9", 330.080, 118.655], ["M9", 330.080, 122.655], ["M9", 330.080, 126.655], ["M9", 330.080, 130.655], ["M9", 330.080, 134.655], ["M9", 324.080, 118.655], ["M9", 324.080, 122.655], ["M9", 324.080, 126.655], ["M9", 324.080, 130.655], ["M9", 324.080, 134.655], ["M9", 384.080, 68.655], ["M9", 384.080, 72.655], ["M9", 384.080, 76.655], ["M9", 384.080, 80.655], ["M9", 384.080, 84.655], ["M9", 378.080, 68.655], ["M9", 378.080, 72.655], ["M9", 378.080, 76.655], ["M9", 378.080, 80.655], ["M9", 378.080, 84.655], ["M9", 372.080, 68.655], ["M9", 372.080, 72.655], ["M9", 372.080, 76.655], ["M9", 372.080, 80.655], ["M9", 372.080, 84.655], ["M9", 384.080, 168.655], ["M9", 384.080, 172.655], ["M9", 384.080, 176.655], ["M9", 384.080, 180.655], ["M9", 384.080, 184.655], ["M9", 378.080, 168.655], ["M9", 378.080, 172.655], ["M9", 378.080, 176.655], ["M9", 378.080, 180.655], ["M9", 378.080, 184.655], ["M9", 372.080, 168.655], ["M9", 372.080, 172.655], ["M9", 372.080, 176.655], ["M9", 372.080, 180.655], ["M9", 372.080, 184.655], ["M9", 432.080, 18.655], ["M9", 432.080, 22.655], ["M9", 432.080, 26.655], ["M9", 432.080, 30.655], ["M9", 432.080, 34.655], ["M9", 426.080, 18.655], ["M9", 426.080, 22.655], ["M9", 426.080, 26.655], ["M9", 426.080, 30.655], ["M9", 426.080, 34.655], ["M9", 420.652, 18.655], ["M9", 420.652, 22.655], ["M9", 420.652, 26.655], ["M9", 420.652, 30.655], ["M9", 420.652, 34.655], ["M9", 432.080, 118.655], ["M9", 432.080, 122.655], ["M9", 432.080, 126.655], ["M9", 432.080, 130.655], ["M9", 432.080, 134.655], ["M9", 426.080, 118.655], ["M9", 426.080, 122.655], ["M9", 426.080, 126.655], ["M9", 426.080, 130.655], ["M9", 426.080, 134.655], ["M9", 420.652, 118.655], ["M9", 420.652, 122.655], ["M9", 420.652, 126.655], ["M9", 420.652, 130.655], ["M9", 420.652, 134.655], ["M9", 485.662, 68.655], ["M9", 485.662, 72.655], ["M9", 485.662, 76.655], ["M9", 485.662, 80.655], ["M9", 485.662, 84.655], ["M9", 480.080, 68.655], ["M9", 480.080, 72.655], ["M9", 480.080, 76.655], ["M9", 480.080, 80.655], ["M9", 480.080, 84.655], ["M9", 474.080, 68.655], ["M9", 474.080, 72.655], ["M9", 474.080, 76.655], ["M9", 474.080, 80.655], ["M9", 474.080, 84.655], ["M9", 485.662, 168.655], ["M9", 485.662, 172.655], ["M9", 485.662, 176.655], ["M9", 485.662, 180.655], ["M9", 485.662, 184.655], ["M9", 480.080, 168.655], ["M9", 480.080, 172.655], ["M9", 480.080, 176.655], ["M9", 480.080, 180.655], ["M9", 480.080, 184.655], ["M9", 474.080, 168.655], ["M9", 474.080, 172.655], ["M9", 474.080, 176.655], ["M9", 474.080, 180.655], ["M9", 474.080, 184.655], ["M9", 534.080, 18.655], ["M9", 534.080, 22.655], ["M9", 534.080, 26.655], ["M9", 534.080, 30.655], ["M9", 534.080, 34.655], ["M9", 528.080, 18.655], ["M9", 528.080, 22.655], ["M9", 528.080, 26.655], ["M9", 528.080, 30.655], ["M9", 528.080, 34.655], ["M9", 522.080, 18.655], ["M9", 522.080, 22.655], ["M9", 522.080, 26.655], ["M9", 522.080, 30.655], ["M9", 522.080, 34.655], ["M9", 534.080, 118.655], ["M9", 534.080, 122.655], ["M9", 534.080, 126.655], ["M9", 534.080, 130.655], ["M9", 534.080, 134.655], ["M9", 528.080, 118.655], ["M9", 528.080, 122.655], ["M9", 528.080, 126.655], ["M9", 528.080, 130.655], ["M9", 528.080, 134.655], ["M9", 522.080, 118.655], ["M9", 522.080, 122.655], ["M9", 522.080, 126.655], ["M9", 522.080, 130.655], ["M9", 522.080, 134.655], ["M9", 582.080, 68.655], ["M9", 582.080, 72.655], ["M9", 582.080, 76.655], ["M9", 582.080, 80.655], ["M9", 582.080, 84.655], ["M9", 576.080, 68.655], ["M9", 576.080, 72.655], ["M9", 576.080, 76.655], ["M9", 576.080, 80.655], ["M9", 576.080, 84.655], ["M9", 570.652, 68.655], ["M9", 570.652, 72.655], ["M9", 570.652, 76.655], ["M9", 570.652, 80.655], ["M9", 570.652, 84.655], ["M9", 582.080, 168.655], ["M9", 582.080, 172.655], ["M9", 582.080, 176.655], ["M9", 582.080, 180.655], ["M9", 582.080, 184.655], ["M9", 576.080, 168.655], ["M9", 576.080, 172.655], ["M9", 576.080, 176.655], ["M9", 576.080, 180.655], ["M9", 576.080, 184.655], ["M9", 570.652, 168.655], ["M9", 570.652, 172.655], ["M9", 570.652, 176.655], ["M9", 570.652, 180.655], ["M9", 570.652, 184.655], ["M9", 635.662, 18.655], ["M9", 635.662, 22.655], ["M9", 635.662, 26.655], ["M9", 635.662, 30.655], ["M9", 635.662, 34.655], ["M9", 630.080, 18.655], ["M9", 630.080, 22.655], ["M9", 630.080, 26.655], ["M9", 630.080, 30.655], ["M9", 630.080, 34.655], ["M9", 624.080, 18.655], ["M9", 624.080, 22.655], ["M9", 624.080, 26.655], ["M9", 624.080, 30.655], ["M9", 624.080, 34.655], ["M9", 635.662, 118.655], ["M9", 635.662, 122.655], ["M9", 635.662, 126.655], ["M9", 635.662, 130.655], ["M9", 635.662, 134.655], ["M9", 630.080, 118.655], ["M9", 630.080, 122.655], ["M9", 630.080, 126.655], ["M9", 630.080, 130.655], ["M9", 630.080, 134.655], ["M9", 624.080, 118.655], ["M9", 624.080, 122.655], ["M9", 624.080, 126.655], ["M9", 624.080, 130.655], ["M9", 624.080, 134.655], ["M9", 684.080, 68.655], ["M9", 684.080, 72.655], ["M9", 684.080, 76.655], ["M9", 684.080, 80.655], ["M9", 684.080, 84.655], ["M9", 678.080, 68.655], ["M9", 678.080, 72.655], ["M9", 678.080, 76.655], ["M9", 678.080, 80.655], ["M9", 678.080, 84.655], ["M9", 672.080, 68.655], ["M9", 672.080, 72.655], ["M9", 672.080, 76.655], ["M9", 672.080, 80.655], ["M9", 672.080, 84.655], ["M9", 684.080, 168.655], ["M9", 684.080, 172.655], ["M9", 684.080, 176.655], ["M9", 684.080, 180.655], ["M9", 684.080, 184.655], ["M9", 678.080, 168.655], ["M9", 678.080, 172.655], ["M9", 678.080, 176.655], ["M9", 678.080, 180.655], ["M9", 678.080, 184.655], ["M9", 672.080, 168.655], ["M9", 672.080, 172.655], ["M9", 672.080, 176.655], ["M9", 672.080, 180.655], ["M9", 672.080, 184.655], ["M9", 732.080, 18.655], ["M9", 732.080, 22.655], ["M9", 732.080, 26.655], ["M9", 732.080, 30.655], ["M9", 732.080, 34.655], ["M9", 726.080, 18.655], ["M9", 726.080, 22.655], ["M9", 726.080, 26.655], ["M9", 726.080, 30.655], ["M9", 726.080, 34.655], ["M9", 720.652, 18.655], ["M9", 720.652, 22.655], ["M9", 720.652, 26.655], ["M9", 720.652, 30.655], ["M9", 720.652, 34.655], ["M9", 732.080, 118.655], ["M9", 732.080, 122.655], ["M9", 732.080, 126.655], ["M9", 732.080, 130.655], ["M9", 732.080, 134.655], ["M9", 726.080, 118.655], ["M9", 726.080, 122.655], ["M9", 726.080, 126.655], ["M9", 726.080, 130.655], ["M9", 726.080, 134.655], ["M9", 720.652, 118.655], ["M9", 720.652, 122.655], ["M9", 720.652, 126.655], ["M9", 720.652, 130.655], ["M9", 720.652, 134.655], ["M9", 785.662, 68.655], ["M9", 785.662, 72.655], ["M9", 785.662, 76.655], ["M9", 785.662, 80.655], ["M9", 785.662, 84.655], ["M9", 780.080, 68.655], ["M9", 780.080, 72.655], ["M9", 780.080, 76.655], ["M9", 780.080, 80.655], ["M9", 780.080, 84.655], ["M9", 774.080, 68.655], ["M9", 774.080, 72.655], ["M9", 774.080, 76.655], ["M9", 774.080, 80.655], ["M9", 774.080, 84.655], ["M9", 785.662, 168.655], ["M9", 785.662, 172.655], ["M9", 785.662, 176.655], ["M9", 785.662, 180.655], ["M9", 785.662, 184.655], ["M9", 780.080, 168.655], ["M9", 780.080, 172.655], ["M9", 780.080, 176.655], ["M9", 780.080, 180.655], ["M9", 780.080, 184.655], ["M9", 774.080, 168.655], ["M9", 774.080, 172.655], ["M9", 774.080, 176.655], ["M9", 774.080, 180.655], ["M9", 774.080, 184.655], ["M9", 834.080, 18.655], ["M9", 834.080, 22.655], ["M9", 834.080, 26.655], ["M9", 834.080, 30.655], ["M9", 834.080, 34.655], ["M9", 828.080, 18.655], ["M9", 828.080, 22.655], ["M9", 828.080, 26.655], ["M9", 828.080, 30.655], ["M9", 828.080, 34.655], ["M9", 822.080, 18.655], ["M9", 822.080, 22.655], ["M9", 822.080, 26.655], ["M9", 822.080, 30.655], ["M9", 822.080, 34.655], ["M9", 834.080, 118.655], ["M9", 834.080, 122.655], ["M9", 834.080, 126.655], ["M9", 834.080, 130.655], ["M9", 834.080, 134.655], ["M9", 828.080, 118.655], ["M9", 828.080, 122.655], ["M9", 828.080, 126.655], ["M9", 828.080, 130.655], ["M9", 828.080, 134.655], ["M9", 822.080, 118.655], ["M9", 822.080, 122.655], ["M9", 822.080, 126.655], ["M9", 822.080, 130.655], ["M9", 822.080, 134.655], ["M9", 882.080, 68.655], ["M9", 882.080, 72.655], ["M9", 882.080, 76.655], ["M9", 882.080, 80.655], ["M9", 882.080, 84.655], ["M9", 876.080, 68.655], ["M9", 876.080, 72.655], ["M9", 876.080, 76.655], ["M9", 876.080, 80.655], ["M9", 876.080, 84.655], ["M9", 870.652, 68.655], ["M9", 870.652, 72.655], ["M9", 870.652, 76.655], ["M9", 870.652, 80.655], ["M9", 870.652, 84.655], ["M9", 882.080, 168.655], ["M9", 882.080, 172.655], ["M9", 882.080, 176.655], ["M9", 882.080, 180.655], ["M9", 882.080, 184.655], ["M9", 876.080, 168.655], ["M9", 876.080, 172.655], ["M9", 876.080, 176.655], ["M9", 876.080, 180.655], ["M9", 876.080, 184.655], ["M9", 870.652, 168.655], ["M9", 870.652, 172.655], ["M9", 870.652, 176.655], ["M9", 870.652, 180.655], ["M9", 870.652, 184.655], ["M9", 935.662, 18.655], ["M9", 935.662, 22.655], ["M9", 935.662, 26.655], ["M9", 935.662, 30.655], ["M9", 935.662, 34.655], ["M9", 930.080, 18.655], ["M9", 930.080, 22.655], ["M9", 930.080, 26.655], ["M9", 930.080, 30.655], ["M9", 930.080, 34.655], ["M9", 924.080, 18.655], ["M9", 924.080, 22.655], ["M9", 924.080, 26.655], ["M9", 924.080, 30.655], ["M9", 924.080, 34.655], ["M9", 935.662, 118.655], ["M9", 935.662, 122.655], ["M9", 935.662, 126.655], ["M9", 935.662, 130.655], ["M9", 935.662, 134.655], ["M9", 930.080, 118.655], ["M9", 930.080, 122.655], ["M9", 930.080, 126.655], ["M9", 930.080, 130.655], ["M9", 930.080, 134.655], ["M9", 924.080, 118.655], ["M9", 924.080, 122.655], ["M9", 924.080, 126.655], ["M9", 924.080, 130.655], ["M9", 924.080, 134.655], ["M9", 984.080, 68.655], ["M9", 984.080, 72.655], ["M9", 984.080, 76.655], ["M9", 984.080, 80.655], ["M9", 984.080, 84.655], ["M9", 978.080, 68.655], ["M9", 978.080, 72.655], ["M9", 978.080, 76.655], ["M9", 978.080, 80.655], ["M9", 978.080, 84.655], ["M9", 972.080, 68.655], ["M9", 972.080, 72.655], ["M9", 972.080, 76.655], ["M9", 972.080, 80.655], ["M9", 972.080, 84.655], ["M9", 984.080, 168.655], ["M9", 984.080, 172.655], ["M9", 984.080, 176.655], ["M9", 984.080, 180.655], ["M9", 984.080, 184.655], ["M9", 978.080, 168.655], ["M9", 978.080, 172.655], ["M9", 978.080, 176.655], ["M9", 978.080, 180.655], ["M9", 978.080, 184.655], ["M9", 972.080, 168.655], ["M9", 972.080, 172.655], ["M9", 972.080, 176.655], ["M9", 972.080, 180.655], ["M9", 972.080, 184.655], ["M9", 1032.080, 18.655], ["M9", 1032.080, 22.655], ["M9", 1032.080, 26.655], ["M9", 1032.080, 30.655], ["M9", 1032.080, 34.655], ["M9", 1026.080, 18.655], ["M9", 1026.080, 22.655], ["M9", 1026.080, 26.655], ["M9", 1026.080, 30.655], ["M9", 1026.080, 34.655], ["M9", 1020.652, 18.655], ["M9", 1020.652, 22.655], ["M9", 1020.652, 26.655], ["M9", 1020.652, 30.655], ["M9", 1020.652, 34.655], ["M9", 1032.080, 118.655], ["M9", 1032.080, 122.655], ["M9", 1032.080, 126.655], ["M9", 1032.080, 130.655], ["M9", 1032.080, 134.655], ["M9", 1026.080, 118.655], ["M9", 1026.080, 122.655], ["M9", 1026.080, 126.655], ["M9", 1026.080, 130.655], ["M9", 1026.080, 134.655], ["M9", 1020.652, 118.655], ["M9", 1020.652, 122.655], ["M9", 1020.652, 126.655], ["M9", 1020.652, 130.655], ["M9", 1020.652, 134.655], ["M9", 1085.662, 68.655], ["M9", 1085.662, 72.655], ["M9", 1085.662, 76.655], ["M9", 1085.662, 80.655], ["M9", 1085.662, 84.655], ["M9", 1080.080, 68.655], ["M9", 1080.080, 72.655], ["M9", 1080.080, 76.655], ["M9", 1080.080, 80.655], ["M9", 1080.080, 84.655], ["M9", 1074.080, 68.655], ["M9", 1074.080, 72.655], ["M9", 1074.080, 76.655], ["M9", 1074.080, 80.655], ["M9", 1074.080, 84.655], ["M9", 1085.662, 168.655], ["M9", 1085.662, 172.655], ["M9", 1085.662, 176.655], ["M9", 1085.662, 180.655], ["M9", 1085.662, 184.655], ["M9", 1080.080, 168.655], ["M9", 1080.080, 172.655], ["M9", 1080.080, 176.655], ["M9", 1080.080, 180.655], ["M9", 1080.080, 184.655], ["M9", 1074.080, 168.655], ["M9", 1074.080, 172.655], ["M9", 1074.080, 176.655], ["M9", 1074.080, 180.655], ["M9", 1074.080, 184.655], ["M9", 1134.080, 18.655], ["M9", 1134.080, 22.655], ["M9", 1134.080, 26.655], ["M9", 1134.080, 30.655], ["M9", 1134.080, 34.655], ["M9", 1128.080, 18.655], ["M9", 1128.080, 22.655], ["M9", 1128.080, 26.655], ["M9", 1128.080, 30.655], ["M9", 1128.080, 34.655], ["M9", 1122.080, 18.655], ["M9", 1122.080, 22.655], ["M9", 1122.080, 26.655], ["M9", 1122.080, 30.655], ["M9", 1122.080, 34.655], ["M9", 1134.080, 118.655], ["M9", 1134.080, 122.655], ["M9", 1134.080, 126.655], ["M9", 1134.080, 130.655], ["M9", 1134.080, 134.655], ["M9", 1128.080, 118.655], ["M9", 1128.080, 122.655], ["M9", 1128.080, 126.655], ["M9", 1128.080, 130.655], ["M9", 1128.080, 134.655], ["M9", 1122.080, 118.655], ["M9", 1122.080, 122.655], ["M9", 1122.080, 126.655], ["M9", 1122.080, 130.655], ["M9", 1122.080, 134.655], ["M9", 1182.080, 68.655], ["M9", 1182.080, 72.655], ["M9", 1182.080, 76.655], ["M9", 1182.080, 80.655], ["M9", 1182.080, 84.655], ["M9", 1176.080, 68.655], ["M9", 1176.080, 72.655], ["M9", 1176.080, 76.655], ["M9", 1176.080, 80.655], ["M9", 1176.080, 84.655], ["M9", 1170.652, 68.655], ["M9", 1170.652, 72.655], ["M9", 1170.652, 76.655], ["M9", 1170.652, 80.655], ["M9", 1170.652, 84.655], ["M9", 1182.080, 168.655], ["M9", 1182.080, 172.655], ["M9", 1182.080, 176.655], ["M9", 1182.080, 180.655], ["M9", 1182.080, 184.655], ["M9", 1176.080, 168.655], ["M9", 1176.080, 172.655], ["M9", 1176.080, 176.655], ["M9", 1176.080, 180.655], ["M9", 1176.080, 184.655], ["M9", 1170.652, 168.655], ["M9", 1170.652, 172.655], ["M9", 1170.652, 176.655], ["M9", 1170.652, 180.655], ["M9", 1170.652, 184.655]]
sources.VSS = [["M9", 33.080, 68.655], ["M9", 33.080, 72.655], ["M9", 33.080, 76.655], ["M9", 33.080, 80.655], ["M9", 33.080, 84.655], ["M9", 27.080, 68.655], ["M9", 27.080, 72.655], ["M9", 27.080, 76.655], ["M9", 27.080, 80.655], ["M9", 27.080, 84.655], ["M9", 21.152, 68.655], ["M9", 21.152, 72.655], ["M9", 21.152, 76.655], ["M9", 21.152, 80.655], ["M9", 21.152, 84.655], ["M9", 33.080, 168.655], ["M9", 33.080, 172.655], ["M9", 33.080, 176.655], ["M9", 33.080, 180.655], ["M9", 33.080, 184.655], ["M9", 27.080, 168.655], ["M9", 27.080, 172.655], ["M9", 27.080, 176.655], ["M9", 27.080, 180.655], ["M9", 27.080, 184.655], ["M9", 21.152, 168.655], ["M9", 21.152, 172.655], ["M9", 21.152, 176.655], ["M9", 21.152, 180.655], ["M9", 21.152, 184.655], ["M9", 86.162, 18.655], ["M9", 86.162, 22.655], ["M9", 86.162, 26.655], ["M9", 86.162, 30.655], ["M9", 86.162, 34.655], ["M9", 81.080, 18.655], ["M9", 81.080, 22.655], ["M9", 81.080, 26.655], ["M9", 81.080, 30.655], ["M9", 81.080, 34.655], ["M9", 75.080, 18.655], ["M9", 75.080, 22.655], ["M9", 75.080, 26.655], ["M9", 75.080, 30.655], ["M9", 75.080, 34.655], ["M9", 86.162, 118.655], ["M9", 86.162, 122.655], ["M9", 86.162, 126.655], ["M9", 86.162, 130.655], ["M9", 86.162, 134.655], ["M9", 81.080, 118.655], ["M9", 81.080, 122.655], ["M9", 81.080, 126.655], ["M9", 81.080, 130.655], ["M9", 81.080, 134.655], ["M9", 75.080, 118.655], ["M9", 75.080, 122.655], ["M9", 75.080, 126.655], ["M9", 75.080, 130.655], ["M9", 75.080, 134.655], ["M9", 135.080, 68.655], ["M9", 135.080, 72.655], ["M9", 135.080, 76.655], ["M9", 135.080, 80.655], ["M9", 135.080, 84.655], ["M9", 129.080, 68.655], ["M9", 129.080, 72.655], ["M9", 129.080, 76.655], ["M9", 129.080, 80.655], ["M9", 129.080, 84.655], ["M9", 123.080, 68.655], ["M9", 123.080, 72.655], ["M9", 123.080, 76.655], ["M9", 123.080, 80.655], ["M9", 123.080, 84.655], ["M9", 135.080, 168.655], ["M9", 135.080, 172.655], ["M9", 135.080, 176.655], ["M9", 135.080, 180.655], ["M9", 135.080, 184.655], ["M9", 129.080, 168.655], ["M9", 129.080, 172.655], ["M9", 129.080, 176.655], ["M9", 129.080, 180.655], ["M9", 129.080, 184.655], ["M9", 123.080, 168.655], ["M9", 123.080, 172.655], ["M9", 123.080, 176.655], ["M9", 123.080, 180.655], ["M9", 123.080, 184.655], ["M9", 183.080, 18.655], ["M9", 183.080, 22.655], ["M9", 183.080, 26.655], ["M9", 183.080, 30.655], ["M9", 183.080, 34.655], ["M9", 177.080, 18.655], ["M9", 177.080, 22.655], ["M9", 177.080, 26.655], ["M9", 177.080, 30.655], ["M9", 177.080, 34.655], ["M9", 171.152, 18.655], ["M9", 171.152, 22.655], ["M9", 171.152, 26.655], ["M9", 171.152, 30.655], ["M9", 171.152, 34.655], ["M9", 183.080, 118.655], ["M9", 183.080, 122.655], ["M9", 183.080, 126.655], ["M9", 183.080, 130.655], ["M9", 183.080, 134.655], ["M9", 177.080, 118.655], ["M9", 177.080, 122.655], ["M9", 177.080, 126.655], ["M9", 177.080, 130.655], ["M9", 177.080, 134.655], ["M9", 171.152, 118.655], ["M9", 171.152, 122.655], ["M9", 171.152, 126.655], ["M9", 171.152, 130.655], ["M9", 171.152, 134.655], ["M9", 236.162, 68.655], ["M9", 236.162, 72.655], ["M9", 236.162, 76.655], ["M9", 236.162, 80.655], ["M9", 236.162, 84.655], ["M9", 231.080, 68.655], ["M9", 231.080, 72.655], ["M9", 231.080, 76.655], ["M9", 231.080, 80.655], ["M9", 231.080, 84.655], ["M9", 225.080, 68.655], ["M9", 225.080, 72.655], ["M9", 225.080, 76.655], ["M9", 225.080, 80.655], ["M9", 225.080, 84.655], ["M9", 236.162, 168.655], ["M9", 236.162, 172.655], ["M9", 236.162, 176.655], ["M9", 236.162, 180.655], ["M9", 236.162, 184.655], ["M9", 231.080, 168.655], ["M9", 231.080, 172.655], ["M9", 231.080, 176.655], ["M9", 231.080, 180.655], ["M9", 231.080, 184.655], ["M9", 225.080, 168.655], ["M9", 225.080, 172.655], ["M9", 225.080, 176.655], ["M9", 225.080, 180.655], ["M9", 225.080, 184.655], ["M9", 285.080, 18.655], ["M9", 285.080, 22.655], ["M9", 285.080, 26.655], ["M9", 285.080, 30.655], ["M9", 285.080, 34.655], ["M9", 279.080, 18.655], ["M9", 279.080, 22.655], ["M9", 279.080, 26.655], ["M9", 279.080, 30.655], ["M9", 279.080, 34.655], ["M9", 273.080, 18.655], ["M9", 273.080, 22.655], ["M9", 273.080, 26.655], ["M9", 273.080, 30.655], ["M9", 273.080, 34.655], ["M9", 285.080, 118.655], ["M9", 285.080, 122.655], ["M9", 285.080, 126.655], ["M9", 285.080, 130.655], ["M9", 285.080, 134.655], ["M9", 279.080, 118.655], ["M9", 279.080, 122.655], ["M9", 279.080, 126.655], ["M9", 279.080, 130.655], ["M9", 279.080, 134.655], ["M9", 273.080, 118.655], ["M9", 273.080, 122.655], ["M9", 273.080, 126.655], ["M9", 273.080, 130.655], ["M9", 273.080, 134.655], ["M9", 333.080, 68.655], ["M9", 333.080, 72.655], ["M9", 333.080, 76.655], ["M9", 333.080, 80.655], ["M9", 333.080, 84.655], ["M9", 327.080, 68.655], ["M9", 327.080, 72.655], ["M9", 327.080, 76.655], ["M9", 327.080, 80.655], ["M9", 327.080, 84.655], ["M9", 321.152, 68.655], ["M9", 321.152, 72.655], ["M9", 321.152, 76.655], ["M9", 321.152, 80.655], ["M9", 321.152, 84.655], ["M9", 333.080, 168.655], ["M9", 333.080, 172.655], ["M9", 333.080, 176.655], ["M9", 333.080, 180.655], ["M9", 333.080, 184.655], ["M9", 327.080, 168.655], ["M9", 327.080, 172.655], ["M9", 327.080, 176.655], ["M9", 327.080, 180.655], ["M9", 327.080, 184.655], ["M9", 321.152, 168.655], ["M9", 321.152, 172.655], ["M9", 321.152, 176.655], ["M9", 321.152, 180.655], ["M9", 321.152, 184.655], ["M9", 386.162, 18.655], ["M9", 386.162, 22.655], ["M9", 386.162, 26.655], ["M9", 386.162, 30.655], ["M9", 386.162, 34.655], ["M9", 381.080, 18.655], ["M9", 381.080, 22.655], ["M9", 381.080, 26.655], ["M9", 381.080, 30.655], ["M9", 381.080, 34.655], ["M9", 375.080, 18.655], ["M9", 375.080, 22.655], ["M9", 375.080, 26.655], ["M9", 375.080, 30.655], ["M9", 375.080, 34.655], ["M9", 386.162, 118.655], ["M9", 386.162, 122.655], ["M9", 386.162, 126.655], ["M9", 386.162, 130.655], ["M9", 386.162, 134.655], ["M9", 381.080, 118.655], ["M9", 381.080, 122.655], ["M9", 381.080, 126.655], ["M9", 381.080, 130.655], ["M9", 381.080, 134.655], ["M9", 375.080, 118.655], ["M9", 375.080, 122.655], ["M9", 375.080, 126.655], ["M9", 375.080, 130.655], ["M9", 375.080, 134.655], ["M9", 435.080, 68.655], ["M9", 435.080, 72.655], ["M9", 435.080, 76.655], ["M9", 435.080, 80.655], ["M9", 435.080, 84.655], ["M9", 429.080, 68.655], ["M9", 429.080, 72.655], ["M9", 429.080, 76.655], ["M9", 429.080, 80.655], ["M9", 429.080, 84.655], ["M9", 423.080, 68.655], ["M9", 423.080, 72.655], ["M9", 423.080, 76.655], ["M9", 423.080, 80.655], ["M9", 423.080, 84.655], ["M9", 435.080, 168.655], ["M9", 435.080, 172.655], ["M9", 435.080, 176.655], ["M9", 435.080, 180.655], ["M9", 435.080, 184.655], ["M9", 429.080, 168.655], ["M9", 429.080, 172.655], ["M9", 429.080, 176.655], ["M9", 429.080, 180.655], ["M9", 429.080, 184.655], ["M9", 423.080, 168.655], ["M9", 423.080, 172.655], ["M9", 423.080, 176.655], ["M9", 423.080, 180.655], ["M9", 423.080, 184.655], ["M9", 483.080, 18.655], ["M9", 483.080, 22.655], ["M9", 483.080, 26.655], ["M9", 483.080, 30.655], ["M9", 483.080, 34.655], ["M9", 477.080, 18.655], ["M9", 477.080, 22.655], ["M9", 477.080, 26.655], ["M9", 477.080, 30.655], ["M9", 477.080, 34.655], ["M9", 471.152, 18.655], ["M9", 471.152, 22.655], ["M9", 471.152, 26.655], ["M9", 471.152, 30.655], ["M9", 471.152, 34.655], ["M9", 483.080, 118.655], ["M9", 483.080, 122.655], ["M9", 483.080, 126.655], ["M9", 483.080, 130.655], ["M9", 483.080, 134.655], ["M9", 477.080, 118.655], ["M9", 477.080, 122.655], ["M9", 477.080, 126.655], ["M9", 477.080, 130.655], ["M9", 477.080, 134.655], ["M9", 471.152, 118.655], ["M9", 471.152, 122.655], ["M9", 471.152, 126.655], ["M9", 471.152, 130.655], ["M9", 471.152, 134.655], ["M9", 536.162, 68.655], ["M9", 536.162, 72.655], ["M9", 536.162, 76.655], ["M9", 536.162, 80.655], ["M9", 536.162, 84.655], ["M9", 531.080, 68.655], ["M9", 531.080, 72.655], ["M9", 531.080, 76.655], ["M9", 531.080, 80.655], ["M9", 531.080, 84.655], ["M9", 525.080, 68.655], ["M9", 525.080, 72.655], ["M9", 525.080, 76.655], ["M9", 525.080, 80.655], ["M9", 525.080, 84.655], ["M9", 536.162, 168.655], ["M9", 536.162, 172.655], ["M9", 536.162, 176.655], ["M9", 536.162, 180.655], ["M9", 536.162, 184.655], ["M9", 531.080, 168.655], ["M9", 531.080, 172.655], ["M9", 531.080, 176.655], ["M9", 531.080, 180.655], ["M9", 531.080, 184.655], ["M9", 525.080, 168.655], ["M9", 525.080, 172.655], ["M9", 525.080, 176.655], ["M9", 525.080, 180.655], ["M9", 525.080, 184.655], ["M9", 585.080, 18.655], ["M9", 585.080, 22.655], ["M9", 585.080, 26.655], ["M9", 585.080, 30.655], ["M9", 585.080, 34.655], ["M9", 579.080, 18.655], ["M9", 579.080, 22.655], ["M9", 579.080, 26.655], ["M9", 579.080, 30.655], ["M9", 579.080, 34.655], ["M9", 573.080, 18.655], ["M9", 573.080, 22.655], ["M9", 573.080, 26.655], ["M9", 573.080, 30.655], ["M9", 573.080, 34.655], ["M9", 585.080, 118.655], ["M9", 585.080, 122.655], ["M9", 585.080, 126.655], ["M9", 585.080, 130.655], ["M9", 585.080, 134.655], ["M9", 579.080, 118.655], ["M9", 579.080, 122.655], ["M9", 579.080, 126.655], ["M9", 579.080, 130.655], ["M9", 579.080, 134.655], ["M9", 573.080, 118.655], ["M9", 573.080, 122.655], ["M9", 573.080, 126.655], ["M9", 573.080, 130.655], ["M9", 573.080, 134.655], ["M9", 633.080, 68.655], ["M9", 633.080, 72.655], ["M9", 633.080, 76.655], ["M9", 633.080, 80.655], ["M9", 633.080, 84.655], ["M9", 627.080, 68.655], ["M9", 627.080, 72.655], ["M9", 627.080, 76.655], ["M9", 627.080, 80.655], ["M9", 627.080, 84.655], ["M9", 621.152, 68.655], ["M9", 621.152, 72.655], ["M9", 621.152, 76.655], ["M9", 621.152, 80.655], ["M9", 621.152, 84.655], ["M9", 633.080, 168.655], ["M9", 633.080, 172.655], ["M9", 633.080, 176.655], ["M9", 633.080, 180.655], ["M9", 633.080, 184.655], ["M9", 627.080, 168.655], ["M9", 627.080, 172.655], ["M9", 627.080, 176.655], ["M9", 627.080, 180.655], ["M9", 627.080, 184.655], ["M9", 621.152, 168.655], ["M9", 621.152, 172.655], ["M9", 621.152, 176.655], ["M9", 621.152, 180.655], ["M9", 621.152, 184.655], ["M9", 686.162, 18.655], ["M9", 686.162, 22.655], ["M9", 686.162, 26.655], ["M9", 686.162, 30.655], ["M9", 686.162, 34.655], ["M9", 681.080, 18.655], ["M9", 681.080, 22.655], ["M9", 681.080, 26.655], ["M9", 681.080, 30.655], ["M9", 681.080, 34.655], ["M9", 675.080, 18.655], ["M9", 675.080, 22.655], ["M9", 675.080, 26.655], ["M9", 675.080, 30.655], ["M9", 675.080, 34.655], ["M9", 686.162, 118.655], ["M9", 686.162, 122.655], ["M9", 686.162, 126.655], ["M9", 686.162, 130.655], ["M9", 686.162, 134.655], ["M9", 681.080, 118.655], ["M9", 681.080, 122.655], ["M9", 681.080, 126.655], ["M9", 681.080, 130.655], ["M9", 681.080, 134.655], ["M9", 675.080, 118.655], ["M9", 675.080, 122.655], ["M9", 675.080, 126.655], ["M9", 675.080, 130.655], ["M9", 675.080, 134.655], ["M9", 735.080, 68.655], ["M9", 735.080, 72.655], ["M9", 735.080, 76.655], ["M9", 735.080, 80.655], ["M9", 735.080, 84.655], ["M9", 729.080, 68.655], ["M9", 729.080, 72.655], ["M9", 729.080, 76.655], ["M9", 729.080, 80.655], ["M9", 729.080, 84.655], ["M9", 723.080, 68.655], ["M9", 723.080, 72.655], ["M9", 723.080, 76.655], ["M9", 723.080, 80.655], ["M9", 723.080, 84.655], ["M9", 735.080, 168.655], ["M9", 735.080, 172.655], ["M9", 735.080, 176.655], ["M9", 735.080, 180.655], ["M9", 735.080, 184.655], ["M9", 729.080, 168.655], ["M9", 729.080, 172.655], ["M9", 729.080, 176.655], ["M9", 729.080, 180.655], ["M9", 729.080, 184.655], ["M9", 723.080, 168.655], ["M9", 723.080, 172.655], ["M9", 723.080, 176.655], ["M9", 723.080, 180.655], ["M9", 723.080, 184.655], ["M9", 783.080, 18.655], ["M9", 783.080, 22.655], ["M9", 783.080, 26.655], ["M9", 783.080, 30.655], ["M9", 783.080, 34.655], ["M9", 777.080, 18.655], ["M9", 777.080, 22.655], ["M9", 777.080, 26.655], ["M9", 777.080, 30.655], ["M9", 777.080, 34.655], ["M9", 771.152, 18.655], ["M9", 771.152, 22.655], ["M9", 771.152, 26.655], ["M9", 771.152, 30.655], ["M9", 771.152, 34.655], ["M9", 783.080, 118.655], ["M9", 783.080, 122.655], ["M9", 783.080, 126.655], ["M9", 783.080, 130.655], ["M9", 783.080, 134.655], ["M9", 777.080, 118.655], ["M9", 777.080, 122.655], ["M9", 777.080, 126.655], ["M9", 777.080, 130.655], ["M9", 777.080, 134.655], ["M9", 771.152, 118.655], ["M9", 771.152, 122.655], ["M9", 771.152, 126.655], ["M9", 771.152, 130.655], ["M9", 771.152, 134.655], ["M9", 836.162, 68.655], ["M9", 836.162, 72.655], ["M9", 836.162, 76.655], ["M9", 836.162, 80.655], ["M9", 836.162, 84.655], ["M9", 831.080, 68.655], ["M9", 831.080, 72.655], ["M9", 831.080, 76.655], ["M9", 831.080, 80.655], ["M9", 831.080, 84.655], ["M9", 825.080, 68.655], ["M9", 825.080, 72.655], ["M9", 825.080, 76.655], ["M9", 825.080, 80.655], ["M9", 825.080, 84.655], ["M9", 836.162, 168.655], ["M9", 836.162, 172.655], ["M9", 836.162, 176.655], ["M9", 836.162, 180.655], ["M9", 836.162, 184.655], ["M9", 831.080, 168.655], ["M9", 831.080, 172.655], ["M9", 831.080, 176.655], ["M9", 831.080, 180.655], ["M9", 831.080, 184.655], ["M9", 825.080, 168.655], ["M9", 825.080, 172.655], ["M9", 825.080, 176.655], ["M9", 825.080, 180.655], ["M9", 825.080, 184.655], ["M9", 885.080, 18.655], ["M9", 885.080, 22.655], ["M9", 885.080, 26.655], ["M9", 885.080, 30.655], ["M9", 885.080, 34.655], ["M9", 879.080, 18.655], ["M9", 879.080, 22.655], ["M9", 879.080, 26.655], ["M9", 879.080, 30.655], ["M9", 879.080, 34.655], ["M9", 873.080, 18.655], ["M9", 873.080, 22.655], ["M9", 873.080, 26.655], ["M9", 873.080, 30.655], ["M9", 873.080, 34.655], ["M9", 885.080, 118.655], ["M9", 885.080, 122.655], ["M9", 885.080, 126.655], ["M9", 885.080, 130.655], ["M9", 885.080, 134.655], ["M9", 879.080, 118.655], ["M9", 879.080, 122.655], ["M9", 879.080, 126.655], ["M9", 879.080, 130.655], ["M9", 879.080, 134.655], ["M9", 873.080, 118.655], ["M9", 873.080, 122.655], ["M9", 873.080, 126.655], ["M9", 873.080, 130.655], ["M9", 873.080, 134.655], ["M9", 933.080, 68.655], ["M9", 933.080, 72.655], ["M9", 933.080, 76.655], ["M9", 933.080, 80.655], ["M9", 933.080, 84.655], ["M9", 927.080, 68.655], ["M9", 927.080, 72.655], ["M9", 927.080, 76.655], ["M9", 927.080, 80.655], ["M9", 927.080, 84.655], ["M9", 921.152, 68.655], ["M9", 921.152, 72.655], ["M9", 921.152, 76.655], ["M9", 921.152, 80.655], ["M9", 921.152, 84.655], ["M9", 933.080, 168.655], ["M9", 933.080, 172.655], ["M9", 933.080, 176.655], ["M9", 933.080, 180.655], ["M9", 933.080, 184.655], ["M9", 927.080, 168.655], ["M9", 927.080, 172.655], ["M9", 927.080, 176.655], ["M9", 927.080, 180.655], ["M9", 927.080, 184.655], ["M9", 921.152, 168.655], ["M9", 921.152, 172.655], ["M9", 921.152, 176.655], ["M9", 921.152, 180.655], ["M9", 921.152, 184.655], ["M9", 986.162, 18.655], ["M9", 986.162, 22.655], ["M9", 986.162, 26.655], ["M9", 986.162, 30.655], ["M9", 986.162, 34.655], ["M9", 981.080, 18.655], ["M9", 981.080, 22.655], ["M9", 981.080, 26.655], ["M9", 981.080, 30.655], ["M9", 981.080, 34.655], ["M9", 975.080, 18.655], ["M9", 975.080, 22.655], ["M9", 975.080, 26.655], ["M9", 975.080, 30.655], ["M9", 975.080, 34.655], ["M9", 986.162, 118.655], ["M9", 986.162, 122.655], ["M9", 986.162, 126.655], ["M9", 986.162, 130.655], ["M9", 986.162, 134.655], ["M9", 981.080, 118.655], ["M9", 981.080, 122.655], ["M9", 981.080, 126.655], ["M9", 981.080, 130.655], ["M9", 981.080, 134.655], ["M9", 975.080, 118.655], ["M9", 975.080, 122.655], ["M9", 975.080, 126.655], ["M9", 975.080, 130.655], ["M9", 975.080, 134.655], ["M9", 1035.080, 68.655], ["M9", 1035.080, 72.655], ["M9", 1035.080, 76.655], ["M9", 1035.080, 80.655], ["M9", 1035.080, 84.655], ["M9", 1029.080, 68.655], ["M9", 1029.080, 72.655], ["M9", 1029.080, 76.655], ["M9", 1029.080, 80.655], ["M9", 1029.080, 84.655], ["M9", 1023.080, 68.655], ["M9", 1023.080, 72.655], ["M9", 1023.080, 76.655], ["M9", 1023.080, 80.655], ["M9", 1023.080, 84.655], ["M9", 1035.080, 168.655], ["M9", 1035.080, 172.655], ["M9", 1035.080, 176.655], ["M9", 1035.080, 180.655], ["M9", 1035.080, 184.655], ["M9", 1029.080, 168.655], ["M9", 1029.080, 172.655], ["M9", 1029.080, 176.655], ["M9", 1029.080, 180.655], ["M9", 1029.080, 184.655], ["M9", 1023.080, 168.655], ["M9", 1023.080, 172.655], ["M9", 1023.080, 176.655], ["M9", 1023.080, 180.655], ["M9", 1023.080, 184.655], ["M9", 1083.080, 18.655], ["M9", 1083.080, 22.655], ["M9", 1083.080, 26.655], ["M9", 1083.080, 30.655], ["M9", 1083.080, 34.655], ["M9", 1077.080, 18.655], ["M9", 1077.080, 22.655], ["M9", 1077.080, 26.655], ["M9", 1077.080, 30.655], ["M9", 1077.080, 34.655], ["M9", 1071.152, 18.655], ["M9", 1071.152, 22.655], ["M9", 1071.152, 26.655], ["M9", 1071.152, 30.655], ["M9", 1071.152, 34.655], ["M9", 1083.080, 118.655], ["M9", 1083.080, 122.655], ["M9", 1083.080, 126.655], ["M9", 1083.080, 130.655], ["M9", 1083.080, 134.655], ["M9", 1077.080, 118.655], ["M9", 1077.080, 122.655], ["M9", 1077.080, 126.655], ["M9", 1077.080, 130.655], ["M9", 1077.080, 134.655], ["M9", 1071.152, 118.655], ["M9", 1071.152, 122.655], ["M9", 1071.152, 126.655], ["M9", 1071.152, 130.655], ["M9", 1071.152, 134.655], ["M9", 1136.162, 68.655], ["M9", 1136.162, 72.655], ["M9", 1136.162, 76.655], ["M9", 1136.162, 80.655], ["M9", 1136.162, 84.655], ["M9", 1131.080, 68.655], ["M9", 1131.080, 72.655], ["M9", 1131.080, 76.655], ["M9", 1131.080, 80.655], ["M9", 1131.080, 84.655], ["M9", 1125.080, 68.655], ["M9", 1125.080, 72.655], ["M9", 1125.080, 76.655], ["M9", 1125.080, 80.655], ["M9", 1125.080, 84.655], ["M9", 1136.162, 168.655], ["M9", 1136.162, 172.655], ["M9", 1136.162, 176.655], ["M9", 1136.162, 180.655], ["M9", 1136.162, 184.655], ["M9", 1131.080, 168.655], ["M9", 1131.080, 172.655], ["M9", 1131.080, 176.655], ["M9", 1131.080, 180.655], ["M9", 1131.080, 184.655], ["M9", 1125.080, 168.655], ["M9", 1125.080, 172.655], ["M9", 1125.080, 176.655], ["M9", 1125.080, 180.655], ["M9", 1125.080, 184.655], ["M9", 1185.080, 18.655], ["M9", 1185.080, 22.655], ["M9", 1185.080, 26.655], ["M9", 1185.080, 30.655], ["M9", 1185.080, 34.655], ["M9", 1179.080, 18.655], ["M9", 1179.080, 22.655], ["M9", 1179.080, 26.655], ["M9", 1179.080, 30.655], ["M9", 1179.080, 34.655], ["M9", 1173.080, 18.655], ["M9", 1173.080, 22.655], ["M9", 1173.080, 26.655], ["M9", 1173.080, 30.655], ["M9", 1173.080, 34.655], ["M9", 1185.080, 118.655], ["M9", 1185.080, 122.655], ["M9", 1185.080, 126.655], ["M9", 1185.080, 130.655], ["M9", 1185.080, 134.655], ["M9", 1179.080, 118.655], ["M9", 1179.080, 122.655], ["M9", 1179.080, 126.655], ["M9", 1179.080, 130.655], ["M9", 1179.080, 134.655], ["M9", 1173.080, 118.655], ["M9", 1173.080, 122.655], ["M9", 1173.080, 126.655], ["M9", 1173.080, 130.655], ["M9", 1173.080, 134.655]]
