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

[[macro]]
name = "dmap_chan"
lef = "build/dmap_chan/views/dmap_chan.lef"
gds = "build/dmap_chan/final/dmap_chan.gds"
lib = { slow = "build/dmap_chan/views/dmap_chan_SS.lib", typical = "build/dmap_chan/views/dmap_chan_TT.lib", fast = "build/dmap_chan/views/dmap_chan_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched in the flow, after synthesis"

# Ports the locked limits leave open: clocks, resets, test ports, and every port in shift
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0
