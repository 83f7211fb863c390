run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,note
001,2026-12-22,synth dmap_chan,,,,,,9354,80093,cbc602f,"first synthesis; 5109 flops; 5186 buffers; SLVT 19.1% (RTL, flow and figures as committed in cbc602f)"
001,2026-12-22,synth dmap_top,,,,,,4982,35054,cbc602f,"dmap_chan as black box; 10287 flops; 2245 buffers; SLVT 9.7% (RTL, flow and figures as committed in cbc602f)"
002,2026-12-22,global place dmap_chan,-554.4,-721485,,0.0996,,12409,100390,cbc602f,"timing driven; core 218.97 x 146.07 um; 13 min 25 s (RTL, flow and figures as committed in cbc602f)"
002,2026-12-22,detailed place dmap_chan,-556.6,-724785,11.1,,,11494,100390,cbc602f,"ideal clocks; SLVT 10.9%; 1902 failing endpoints in 44 RTL stages (RTL, flow and figures as committed in cbc602f)"
003a,2026-12-22,global place dmap_chan,-508.3,-634164,,,,,,cbc602f,"ci-flow from empty build; 73685 cells after synthesis; 26 min with top synthesis in series (RTL, flow and figures as committed in cbc602f)"
003b,2026-12-22,synth dmap_chan,,,,,,6479,56409,cbc602f,"4363 flops; 4169 buffers; SLVT 19.9% (RTL, flow and figures as committed in cbc602f)"
003b,2026-12-22,global place dmap_chan,-471.6,-587940,,0.0986,,8617,,cbc602f,"core 195.97 x 130.68 um; 10 min 25 s (RTL, flow and figures as committed in cbc602f)"
003b,2026-12-22,detailed place dmap_chan,-475.7,-591948,7.0,,,7899,68330,cbc602f,"ideal clocks; SLVT 11.5%; 1646 failing endpoints in 52 RTL stages; flow and floorplan checks pass (RTL, flow and figures as committed in cbc602f)"
004,2026-12-22,synth dmap_chan,,,,,,6042,51241,d3c69d8,one tap; 4639 flops; 51 clock gates; from an empty build by make ci-flow
004,2026-12-22,global place dmap_chan,-366.5,-394163,,,,8075,,d3c69d8,core 192.46 x 128.52 um; ci-flow 24 min 22 s on 4 threads; flow and floorplan checks and both early sign-off runs pass
004,2026-12-22,detailed place dmap_chan,-362.9,-390423,10.9,,,7417,62466,d3c69d8,ideal clocks; SLVT 11.8%; 1491 failing endpoints in 60 groups; worst is the W record update
005,2026-12-22,bench both levels,,,,,,,,dc0245c,signoff --only lock design bench: 12 of 12 runs pass at both levels; latency 21 cycles; workload 1012 M passes a second
006,2026-12-22,bench and mutants,,,,,,,,8233698,bench passes at both levels with five more checks; dmap_top mutants 29 of 30 and 18 of 20; dmap_chan 23 of 30 (open) with its control bar met
007,2026-12-23,bench mutants coverage,,,,,,,,ca0c519,record-corner and reset checks on the RTL of d8a7225; dmap_chan mutants 27 of 30 and 20 of 20; dmap_top 29 of 30 and 19 of 20; coverage lines/branches 99.1/97.5% partition and 99.4/98.6% top; bench 16 s
008,2026-12-23,detailed place dmap_top,-383.3,-30755,10.8,,,6066,35956,d8a7225,stand-in partition views from run 004; core 1163.27 x 194.13 um (5.99:1); utilization 52.86%; 8 chains with 40 lockup latches; worst paths cross the row
009,2026-12-23,detailed place dmap_chan,-163.9,-74494,6.7,,,7595,61153,0657497,forward register at W; 20 stages (latency 23); ABC area script; bounded setup repair at placement; SLVT 10.4%; RTL of this commit without the vnum change; worst is the solve's vnum at S4
010,2026-12-23,global place dmap_chan,-40.1,-3872,,,,,,0657497,vnum at S4 as a carry-save pair
010,2026-12-23,detailed place dmap_chan,-5.3,-307,10.7,,,7538,58909,0657497,ideal clocks; SLVT 16.6%; 131 failing endpoints in 6 groups; worst is the update loop's line write
010,2026-12-23,clock tree dmap_chan,-61.7,-11052,6.9,,,,,0657497,after the tree and bounded repair at both corners; register skew 63.1 ps; insertion 424.5 to 487.6 ps; record macros tapped 50 ps ahead of their launching registers
011,2026-12-23,detailed place dmap_top,39.2,0,10.9,,,6154,35985,40b8cda,"per-channel stages on reset release, register bus, counters and configuration; stand-in partition of run 004"
010,2026-12-23,global route dmap_chan,-57.0,-18781,5.4,0,,,64719,0657497,no overflow (19.3% of M2-M6 used); 0 antenna violations; after setup and hold repair at both corners
012,2026-12-23,clock tree dmap_chan,-20.8,-2758,6.1,,,,,40b8cda,SLVT tree buffers; clock buffers moved back to their loads (10 had been legalized beside the middle macros up to 88 um away); register skew 36.3 ps; insertion 381.7 to 418.1 ps; worst clock-pin slew 43.3 ps at SS (122.6 in run 010); after bounded repair at both corners
012,2026-12-23,global route dmap_chan,-45.4,-16573,7.0,0,,,63866,40b8cda,no overflow (19.2% of M2-M6); detailed route stopped at 7 markers after ten passes; one between the clk and cfg_avg_shift[1] pins cannot be cleared
013,2026-12-23,detailed place dmap_chan,-1.5,-38,10.6,,,,,40b8cda,clock pin kept 1 um clear of other pins; nets of inserted buffers named apart from their cells
013,2026-12-23,clock tree dmap_chan,-22.7,-3029,7.4,,,,,40b8cda,register skew 39.9 ps; insertion 373.4 to 413.3 ps; worst clock-pin slew 43.5 ps at SS
013,2026-12-23,global route dmap_chan,-30.6,-8642,5.8,0,,,,40b8cda,no overflow (19.2% of M2-M6); after setup and hold repair at both corners
013,2026-12-23,detailed route dmap_chan,-23.2,-368,0.4,,0,,,40b8cda,0 router markers after 6 stubborn passes; 0 antenna violations; project extraction; peak 22.7 GB; 50 min on 8 threads
013,2026-12-23,ECO dmap_chan,1.3,0,0.4,,,,,40b8cda,203 cells swapped to their SLVT twins on failing paths (same pins and wires); no routing
013,2026-12-23,sign-off dmap_chan,1.3,0,0.3,,0,8048,,40b8cda,whole signoff run in both modes at SS TT FF: slack routing drc lvs antenna clocks equiv rtl gatesim crossings structure pass; misses ir (1.41% VDD against 0.6%) and electrical (3 SE pins at 0.328 ns against 0.32); SLVT 18.8%; scan chains flush
013,2026-12-23,detailed place dmap_top,2.9,0,6.8,,,6138,35931,40b8cda,stand-in views of the run 013 partition; core 1202.47 x 200.88 um (5.986:1); 52.86%; plain channels 4.35 um; scan chains enter on clk flops
013,2026-12-23,clock tree dmap_top,-80.5,-4011,3.1,,,,,40b8cda,"real partition views; repeater trunk to 12 region taps and the 4 partition clock pins; registers 654.3 to 707.3 ps (skew 53.0 ps); worst clock-pin slew 68.2 ps at SS; 4,043 hold buffers; hold WNS is the fast corner's"
013,2026-12-23,global route dmap_top,-120.9,-5666,0.7,0,,,,40b8cda,"no overflow (3.55% used); 0 antenna violations; skew 68.7 ps and about 109 ps through the hierarchy; worst are partition outputs and dec*_valid into distributor clock-gate enables, gated 100 ps early"
013,2026-12-23,detailed route dmap_top,,,,,0,,,40b8cda,0 router markers; 0 antenna violations; 24 min on 6 threads; 8.5 GB peak
013,2026-12-23,final dmap_top,-144.5,-14218,-42.3,,,,,40b8cda,project extraction; hold -30.8 ps at FF; register skew 215.4 ps after routing against 53 ps estimated; GDS written
013,2026-12-23,sign-off dmap_top,-133.3,-12980,-264.8,,,,,40b8cda,first whole run: routing lvs antenna placement grid macros corners pass; drc 2 markers (M5 may not bend); final netlist refused (cell and net both clock_lane_0_0); 55 trunk nets without parasitics; 22 registers of channel 2's register block unclocked; port skew 93.7 ps; bench coverage mutants sdc exceptions size pass
013,2026-12-23,probe dmap_top,-77.4,,-34.8,,,,,40b8cda,run 013's routed top with its 55 trunk nets renamed apart from their repeaters and extracted again (no flow stage): register skew 92.3 ps; sign-off parasitics pass; sign-off setup -78.1 ps; gate-level workload fails on 22 unclocked registers
014,2026-12-23,clock tree dmap_top,-88.3,-1052,-43.3,,,,,100f4f5,trunk nets named apart; clone clocked; partitions 40 ps ahead; hold buffers kept out of clock-gate enable cones; skew 58.2 ps
014,2026-12-23,global route dmap_top,-134.3,-1392,-51.5,0,,,,100f4f5,40% slew margin: 842 buffers in 508 nets; skew 99.9 ps with the clone's registers
014,2026-12-23,final dmap_top,-20.0,-155,-54.6,,0,,,100f4f5,project extraction; hold -45.9 ps at FF (TNS -4.06 ns); register skew 112.9 ps; clone clock pin 0.42 ns of slew; 0 router markers
014,2026-12-23,sign-off dmap_top,-39.3,-417,-39.4,,2,7446,,100f4f5,whole run: structure power (281.8 mW) gatesim constrained parasitics pass for the first time; misses slack clocks (port skew 52.3 ps) electrical crossings (88 unlisted) equiv/rtl (partition scan_in) drc (2 M5.AUX.3) ir (5.19% at one node per partition)
015,2026-12-23,global route dmap_top,-89.9,-998,-44.1,0,,,,a144d3f,clock-gate balance by the mean of each gate's leaves (-93.3 ps before repair against -143.4 ps)
015,2026-12-23,ECO dmap_top,-16.3,-75,-51.6,,,,,c63016f,threshold swaps on the routed database: 880 cells; skew 152.5 to 106.8 ps; hold at SS -24.3 to -9.2 ps; FF miss on the clone's registers (clock 231 um away)
015,2026-12-23,sign-off dmap_top,-20.2,-91,-51.6,,,,,48fbb28,--only slack clocks electrical constrained parasitics crossings equiv power ir structure gatesim: equiv structure power constrained gatesim parasitics and port skew pass; clone clock pin 0.45 ns; chain 7 ends on a synchronizer first stage
016,2026-12-23,clock tree dmap_top,-51.0,-720,-43.7,,,,,337d92e,clock-gate balance by the leaves' mean; clone on the nearest tree net (3.0 um); 4248 hold buffers; skew 56.7 ps
016,2026-12-23,global route dmap_top,-97.1,-1120,-34.2,0,,,,337d92e,827 slew-margin buffers in 500 nets; skew 68.7 ps
016,2026-12-23,detailed route dmap_top,-33.1,-366,-30.1,,0,,,337d92e,0 router markers; 18.5 min on 8 threads; 8.9 GB peak; figures from the ECO stage's extraction before its swaps; skew 95.8 ps
016,2026-12-23,ECO dmap_top,-30.8,-96,-24.4,,,,,337d92e,820 cells swapped (790 clock 185 data); register skew 34.9 ps; partitions' registers 582.5 to 610.1 ps; hold -7.6 ps at SS; final utilization 53.35%
016,2026-12-23,sign-off dmap_top,-31.9,-101,-24.2,,2,7330,,337d92e,whole run --record: 22 checks pass (equiv rtl structure gatesim power 281.8 mW electrical parasitics lvs routing ...); open slack clocks (61.3 ps TT slew at one lockup latch) crossings (chain 7) drc (2 M5.AUX.3) ir (single-node 5.19%; 2.24%/2.65% outside the partitions) levels; flat timing -28.5/-27.0 ps and 82.3 ps of clk spread through the hierarchy
017,2026-12-24,detailed place dmap_chan,-1.5,-38,10.6,,,,,54f149f,M5 straps at 2.7 um; 20% slew margin at repair; ideal clocks
017,2026-12-24,clock tree dmap_chan,-27.3,-4478,6.1,,,,,54f149f,clock buffers kept 5 um from the macros; grid variants judged on this placement with OpenROAD's solver
017,2026-12-24,global route dmap_chan,-41.5,-14558,-0.4,0,,,64165,54f149f,M5 4.6% used; 205 hold buffers; 6 threads
017,2026-12-24,detailed route dmap_chan,,,,,0,,,54f149f,0 markers after 9 iterations (15840 2658 1706 120 27 26 24 24 0) in 1 h 38 min on 12 threads; the last markers all in one 10 x 10 um window above the middle records holding 43 BUFx12f clock buffers
017,2026-12-24,ECO dmap_chan,1.0,0,1.3,,,,,fd7faaf,111 cells slowed for hold at FF and 296 swapped to SLVT for setup; project extraction on the final database (first ECO without the hold step: +1.0 / -3.2)
017,2026-12-24,sign-off dmap_chan,1.0,0,1.3,,0,8081,64165,fd7faaf,whole run --record: SIGNOFF PASS (28 checks); ir 0.338% VSS 0.313% VDD (run 013: 1.41%/1.19%) worst at clkbuf_0_u_out.stage_clk; power 56.8 mW; skew 51.0 ps; utilization 51.5%
017b,2026-12-24,detailed place dmap_chan,-3.7,-49,10.6,,,,,b0206c6,M5 straps at 1.35 um; 20% slew margin at repair; ideal clocks
017b,2026-12-24,clock tree dmap_chan,-25.6,-2958,5.5,,,,,b0206c6,clock buffers kept 5 um from the macros; OpenROAD's IR estimate 0.32% VDD 0.27% VSS at sign-off power
017b,2026-12-24,global route dmap_chan,-44.0,-16283,2.6,0,,,64244,b0206c6,M5 6.9% used; 285 hold buffers; 4 threads
017b,2026-12-24,detailed route dmap_chan,,,,,247,,,b0206c6,stopped after 8 iterations (19451 4140 3093 561 314 267 247 247 markers) on 8 threads; every marker in one 10 x 10 um window above the middle records (46 BUFx12f and 32 clock gates at 80% density among the M2-M5 stacks)
018,2026-12-24,detailed place dmap_top,-107.8,-6630,7.1,,,,,b0206c6,stand-in views of run 017's placement; M8/M9 1.98 um pairs at 6 um; worst path u_reset.column_stage[3] to g_channel[3].u_regs.fft8k placed 300 um west of its channel; cell density 5.69% of the core free of hard blocks
019,2026-12-24,detailed place dmap_top,15.4,0,6.7,,,,,59e8fc0,run 017's views; each channel's register block and reset stage seeded FIRM above its partition's pins in global placement (run 018: -107.8 ps); databases lost with the machine before detailed route
019,2026-12-24,clock tree dmap_top,-41.5,,-16.8,,,,,59e8fc0,setup figure on a scan-in pin timed at the functional period (not a sign-off path); hold at FF on g_channel[3].u_ports input-port registers; worst register clock slew 60.8 ps (run 018: 82.0); skew 64.7 ps
019,2026-12-24,global route dmap_top,-13.2,-61,3.0,0,,,,59e8fc0,groups balanced again on the routed estimate: skew 105.8 to 80.1 ps with 15 buffers; no register clock pin over 60 ps (worst 58.1); hold +14.4 ps at SS and +3.0 ps at FF; 12 threads
020,2026-12-24,detailed place dmap_chan,-8.5,-37,10.8,,,,,20bae5f,empty build folder on a new machine; clock pin inside the outline; 12 threads
020,2026-12-24,clock tree dmap_chan,-26.6,,3.1,,,,,20bae5f,skew 48.0 ps after repair
020,2026-12-24,global route dmap_chan,-54.6,,5.6,0,,,,20bae5f,M5 4.9% used; 550 hold buffers (run 017: 205); 12 threads
020,2026-12-24,detailed route dmap_chan,,,,,0,,,20bae5f,0 markers after 7 iterations (15826 2888 2065 108 11 2 0) in 1 h 15 min on 12 threads
020,2026-12-24,ECO dmap_chan,-12.9,-224,-1.3,,,,,20bae5f,60 cells slowed for hold and 706 swapped to SLVT; the 48 paths left are SLVT but for their launching flops
020,2026-12-24,sign-off dmap_chan,-12.9,-224,-1.3,,0,8122,64895,20bae5f,whole run --record: SIGNOFF FAIL on slack only (27 pass); ir 0.553% VSS 0.486% VDD at clkbuf_3_6_0_u_llr.stage_clk; power 57.0 mW; skew 65.8 ps; utilization 51.7%
020,2026-12-24,detailed place dmap_top,25.5,0,6.8,,,,,20bae5f,stand-in views of run 020's placement; 4 threads beside the partition's clock tree
020,2026-12-24,clock tree dmap_top,-30.2,,-6.1,,,,,20bae5f,setup figure on a scan-in pin timed at the functional period; hold at FF; register skew 66.8 ps; 128 balance buffers; worst register slew 58.1 ps
020,2026-12-24,global route dmap_top,-29.0,-645,1.9,0,,,,20bae5f,skew 97.1 to 70.5 ps by the balance (13 buffers); hold +15.3 ps at SS and +1.9 ps at FF; worst path u_chan3/in_ready into a live-FIFO clock-gate enable
020,2026-12-24,detailed route dmap_top,,,,,0,,,20bae5f,0 markers after 54 iterations (14528 1704 1008 81 25 ... 9 3 3 0) in 47 min on 12 threads; Rect Only markers on M4 of double-width trunk nets among the last
020,2026-12-24,ECO dmap_top,-28.2,-445,-6.0,,,,,20bae5f,routed skew 102.6 ps pulled to 55.4 ps by 786 clock-cell swaps; 121 cells to SLVT and 406 slower for hold; figures from the final stage's extraction
020,2026-12-24,sign-off dmap_top,-28.2,-375,-22.0,,38,7680,46967,20bae5f,whole run --record (about 60 min on 10 cores): 22 checks pass; open slack drc (24 M4.W.3 and 6 M5.W.3 on double-width trunk nets; 8 M5.AUX.3 at the partition clock pins) ir (tool: 2.75% on the solver's one node a copy; 0.600%/0.666% outside the copies) levels; failed goals (die 245287 um2 over the frozen outline) and two stale pending rows (crossings and clocks now pass); power 283.9 mW
021,2026-12-24,detailed place dmap_top,33.5,,6.7,,,,,d24a6d8,"frozen core 1202.472 x 200.880 um (53.15% at the 15% allowance); stand-in views; 10 threads; not used by the later stages, which read run 020's 3_views.odb"
021,2026-12-24,clock tree dmap_top,-30.2,-953,-6.1,,,,,d24a6d8,on run 020's 3_views.odb (derived die); hold at FF; register skew 66.8 ps; 76 port hold buffers to 25 ps
021,2026-12-24,global route dmap_top,-46.4,-1328,-9.7,0,,,,d24a6d8,trunk at double spacing only; skew 82.2 to 56.5 ps by the balance; worst path u_chan3/in_ready into a live-FIFO clock-gate enable
021,2026-12-24,detailed route dmap_top,,,,,0,,,d24a6d8,0 markers after 4 optimization iterations in 25 min on 10 threads (run 020: 54 iterations in 47 min)
021,2026-12-24,ECO dmap_top,-15.7,-113,1.4,,,,,70601e9,routed skew 110.8 ps pulled to 78.4 ps by 882 clock-cell swaps and to 51.3 ps at the end; 20 useful-skew swaps; 357 routed hold buffers; figures from the final stage's extraction
021,2026-12-24,ECO dmap_chan (skew leaf first),-13.3,,1.6,,,,,d24a6d8,on run 020's routed partition; skew floors 6/5 ps; the hold round after the skew slowed capture flops; project extraction
021,2026-12-24,ECO dmap_chan (skew root first),-10.5,,-1.0,,,,,66f8253,floors 2/5 ps; stopped by the records' scan hops
021,2026-12-24,ECO dmap_chan (floors 1 ps),-5.9,,-1.0,,,,,66f8253,"10 misses left, each further swap taking a record scan hop under the floor"
021,2026-12-24,ECO dmap_chan (hold credit),0.0,0,,,,,,70601e9,12 ps hold credit on inputs with 60 ps of setup: 0 setup endpoints under 0 ps; 15 scan inputs under 3 ps left for the routed hold ECO
021,2026-12-25,routed hold ECO dmap_chan,-0.4,,,,0,,,c9c41ee,15 BUFx2 before record scan inputs; detailed route 0 markers (267 248 248 27 5 2 2 0) in 45 min on 10 threads after two DRT-1231 stops on u_out.entry_zero[4]/SI; sign-off (stopped after its timing checks) read -0.4 ps on two endpoints
021,2026-12-25,touch-up dmap_chan,1.6,0,1.6,,,,,4505675,52 cells to SLVT on paths under 3 ps; project extraction with the SDC read after the SPEF
021,2026-12-25,sign-off dmap_chan,1.6,0,1.6,,0,8123,,4505675,"whole run --record: every check but slack passed, and slack failed only on the stale pending row dmap_chan:slack; the row was removed and a second whole run made"
021,2026-12-25,sign-off dmap_top,-15.8,-117,3.0,,8,7713,,4505675,whole run --record: SIGNOFF OPEN with 25 checks passing; open drc (8 M5.AUX.3 at the partition clock pins; no W.3 markers) slack (19 in_ready clock-gate enables) levels goals (die 245290 um2 from run 020's placement); ir passes 0.59%/0.46%; power 55.8 mW
022,2026-12-25,global route dmap_top (RTL of 3e63757),-42.7,-1055,-10.3,0,,,,d2eb7b8,insurance copy on run 021's frozen-die placement with the old RTL; worst path in_ready into a live-FIFO entry gate; skew 54.8 to 88.1 ps by the balance; stopped in detailed route
022,2026-12-25,detailed place dmap_top,11.9,,6.8,,,,,1506cf0,RTL of 1506cf0 (in_ready out of the entry-gate cones); frozen die 1204.632 x 203.040 um; stand-in views; 6 threads
022,2026-12-25,clock tree dmap_top,-34.0,-158,-9.4,,,,,d2eb7b8,hold at FF; 250 port hold buffers to 25 ps; register skew 62.0 ps after the tree's balance
022,2026-12-25,global route dmap_top,-26.9,-146,-21.5,0,,,,d2eb7b8,worst path in_ready into the distributor's epoch counter; skew 71.8 ps before the balance and 109.0 ps after the second route; 8 M5 tracks blocked beside the partition clock pins
022,2026-12-25,detailed route dmap_top,,,,,0,,,d2eb7b8,0 markers after 4 optimization iterations in 29 min on 6 threads
022,2026-12-25,ECO dmap_top,-1.5,-2,0.1,,,,,d2eb7b8,routed skew 102.2 ps; 89.5 ps after the clock ECO; 14 useful-skew swaps; 86.2 ps after the ECO; worst u_chan2/scan_in[3] from a lockup latch
022,2026-12-25,routed hold ECO dmap_top,,,,,18,,,d2eb7b8,318 hold buffers; one DRT-1231 retry; detailed route ended with 18 markers (15 M2 shorts) which the stage did not check
022,2026-12-25,route repair dmap_top,,,,,0,,,6c1eeb6,one BUFx4 halfway on g_channel[3].u_ports.out_data[16] (333 ps of slew at SS); 32 wires of the buffered net and the marker nets taken up; 0 markers after one detailed route on 12 threads
022,2026-12-25,touch-up dmap_top (guard 3 ps),5.3,,0.9,,,,,6c1eeb6,clock_balance6290 and 6288 to SLVT above the lockup latches (-1.5 to +19.3 and -0.5 to +20.4 ps); 10 data cells to SLVT; final stage +5.3 ps at SS
022,2026-12-25,sign-off dmap_top (guard 3 ps),-0.5,,,,,,,6c1eeb6,whole run stopped after routing: setup -0.52 ps at SS on dec0_tag[11] into g_channel[0].u_ports.stage[23] (flow +5.3 ps: sign-off's port reference); ir 2.77%/2.86% at the copies' single nodes; every other check run by then passed
022,2026-12-25,touch-up dmap_top (guard 8 ps),5.4,,0.9,,,,,9bfd79b,41 cells to SLVT; final stage +5.4 ps at SS and +0.9 ps of hold at FF; no pin over the slew limit; register skew 86.1 ps
022,2026-12-25,release run dmap_chan,1.6,0,1.6,,0,8123,,87f9d2e,signoff run --release on run 021's partition: SIGNOFF PASS (29 checks); build/signoff/dmap_chan.release
022,2026-12-25,sign-off dmap_top,1.8,0,1.6,,0,7584,46351,9bfd79b,whole run --record: SIGNOFF OPEN with 28 checks passing and ir open (tool: the copies' power at one node each: 2.77% VDD / 2.86% VSS); drc 0; goals die 244588 um2; levels from the partition's release run; power 283.9 mW
023,2026-12-25,views dmap_chan (earliest-arrival twins),,,,,,,,85acd55,"flow/scripts/views_min.tcl on run 021's partition: 246 clock-to-output tables a corner, earliest up to 211.5 ps (FF) and 295.6 ps (SS) before the view's latest arc; run 022's final top timed with the FF twin read skid_data[27] of channel 0 at -81.5 ps of hold (flat -83.5 ps, view alone +76.9 ps)"
023,2026-12-25,flat timing run 022 (check of 38ea7c4),1.7,0,-76.4,,,,,38ea7c4,"functional mode without the SI paths (every SE held at 0): setup +1.7 ps at SS (was -28.6 ps with them); hold -76.4 ps SS / -83.5 ps FF unchanged; clock spread 117.6 ps at SS and 82.0 ps at FF against 100 (fails); make flat-timing-bad fails on 35517 free SE pins as it must"
023,2026-12-25,hold route dmap_top,,,,,0,,,5ea5504,"from run 022's 5_3_eco.odb with the partition twins: 1135 buffers (37 HB4xp67) to 5 ps at both corners and 25 ps from input ports; route whole from the guides after three DRT-1231 stops of the incremental route; 0 markers, 19 min 51 s at 12 threads"
023,2026-12-25,touch-up dmap_top,,,,,,,,5ea5504,"7 clock cells to SLVT for the spread (latest top register 792.0 to 773.7 ps at SS; the skid gate and its balance buffers refused for SI hold of 4.4 to 4.7 ps); 55 cells to SLVT on paths under 8 ps; 2 balance buffers above lockup latches"
023,2026-12-25,final dmap_top,6.8,0,0.2,,,,,5ea5504,"project extraction: top registers 698.8 to 773.7 ps at SS (skew 74.9 ps); hold +0.2 ps at FF on skid_data[21] of channel 0 after the whole route"
023,2026-12-25,sign-off dmap_top,6.8,0,3.2,,0,7645,,5ea5504,"whole run --record: SIGNOFF OPEN with 28 checks passing and ir open (tool:, same 2.77%/2.86% at the copies' single nodes); drc 0; goals; levels; power 283.94 mW"
023,2026-12-25,flat timing dmap_top,1.7,0,-0.9,,,,,5ea5504,"func SS setup +1.7 ps hold +12.8 ps; func FF hold -0.9 ps (TNS -1.8 ps, u_chan3 out_data[26] into g_channel[3] skid_data[26]); shift SS hold +17.3 ps, FF +5.1 ps; clock spread 91.8 ps at SS and 70.1 ps at FF (was 117.6 and 82.0)"
023,2026-12-25,ir retry dmap_top (signoff 1.6d),,,,,,,,bd36b31,"signoff run --only levels,ir on run 022's final top (build/signoff/top_ir_retry, 1445 s): 19.4 mV (2.77%) VDD and 20.0 mV (2.86%) VSS at u_chan3's single node, as before; the tool: row stands"
023b,2026-12-25,route repair dmap_top,,,,,0,,,916797b,"from run 023's 5_5_hold.odb: 2018 BUFx2 to 8 ps of hold on the extracted wires (25 ps from input ports), 135 endpoint entries left for want of 60 ps of setup; 1 slew buffer; routed whole (the incremental route of 4ff1e59 had stopped with DRT-1231 after 20 min); 18 min 8 s, 0 markers"
023b,2026-12-25,final dmap_top,1.3,0,1.3,,,,,916797b,"touch-up: 6 clock cells for the spread (latest top register 791.4 to 763.5 ps at SS), 62 cells to SLVT; top registers 709.9 to 763.5 ps (skew 53.6 ps)"
023b,2026-12-25,flat timing dmap_top,0.2,0,1.7,,,,,916797b,"PASS: func SS setup +0.2 ps hold +13.4 ps; func FF hold +1.7 ps; shift hold +20.1 / +4.7 ps; clock spread 86.9 ps at SS and 66.8 ps at FF"
023b,2026-12-25,sign-off dmap_top (stopped),-0.8,,,,,,,916797b,"slack failed: setup -0.77 ps at SS on llr0_ready into g_channel[0].u_ports.u_llr_skid.u_skid_gate.u_icg/ENA, whose clock clock_balance6018 the spread step had made SLVT; stopped after slack"
023c,2026-12-25,touch-up and final dmap_top,1.3,0,1.3,,,,,3b7992e,"from run 023b's 5_6_clock_pins.odb: the spread step refuses clock_balance6018 (the gate's ENA would keep 0.7 ps); latest top register 768.0 ps; top registers 711.0 to 768.0 ps (skew 57.1 ps); 62 cells to SLVT"
023c,2026-12-25,sign-off dmap_top,1.3,0,1.7,,0,7792,,3b7992e,"whole run --record: SIGNOFF OPEN with 28 checks passing and ir open (tool:, 2.77%/2.86% at the copies' single nodes); setup +1.27 ps at SS (u_chan2/scan_in[2]); hold +1.75 ps at FF (dec0_data[2]); drc 0; goals; levels; power 283.99 mW; clock_skew 129.7 ps; port skew 17.3 ps"
023c,2026-12-25,flat timing dmap_top,0.2,0,1.7,,,,,3b7992e,"PASS: func SS setup +0.2 ps (u_chan0/index_s1[6] into g_channel[0].u_dist.epoch[7]) hold +13.4 ps; func FF hold +1.7 ps; shift hold +20.1 / +4.7 ps; clock spread 86.9 ps at SS and 68.1 ps at FF"
023c,2026-12-25,own checks dmap_top,,,,,,,,3b7992e,"slvt-share PASS (top 4.1% of 49186 cells, partition 19.1%); scan-shift-flat PASS (8 of 8 chains, 35517 flops, Verilator build 1079 s); ir-clock-cells FAIL (no node on the partitions' VDD pins, tool: row)"
023c,2026-12-25,hand-off dmap_top and dmap_chan,,,,,,,,3b7992e,"top views written again on run 023c's final database; make handoff-folders, make handoff-check (every view of both levels, the partition's three twins included) and make handoff-check-bad passed"
024,2026-12-25,ir stand-in dmap_top,,,,,,,,c3caa0b,"make ir-stand-in on run 023c's sign-off database, load (283.989 mW) and feed points, each dmap_chan supply strap cut into 4 um pieces: 1.46 to 1.53 mV (0.219% at most) at the partitions' pins, 4.01 mV (0.573%) VDD and 3.28 mV (0.469%) VSS at the worst own instance (ring macros), PASS against 1.8%; 2 um pieces (VDD): pins 1.36 to 1.42 mV"
024,2026-12-25,ir stand-in control dmap_top,,,,,,,,c3caa0b,"the abstract's whole straps: 18.59 mV VDD and 19.29 mV VSS at u_chan3 against sign-off's 19.4 and 20.0 mV (M8/M9 at the kit's 0.338/0.356 ohm a square against sign-off's 0.401); 1.70 to 2.09 mA on the last 4.68 um of each of u_chan3's M6 straps into its centre in sign-off's current file"
024,2026-12-25,ir clock cells dmap_top and dmap_chan,,,,,,,,c3caa0b,"make ir-clock-cells PASS: 0.96% at 1.25 x virus, u_chan0/clkbuf_3_6_0_u_llr.stage_clk on VSS, 1.25 x (0.553% partition run 021 + 0.219% top at the tied pins); 8107 clock cells; make ir-stand-in-bad fails at 14.45 mV (2.064%) with ten times the partitions' power"
024,2026-12-25,flat timing dmap_top (every register clocked),0.2,0,1.7,,,,,e488297,"make flat-timing on run 023c's netlists with the shift mode's 420 clock gates passing the clock (34,042 register clock pins had no arrival before): PASS; func SS setup +0.2 ps, hold +13.4 ps SS / +1.7 ps FF; shift hold +8.3 ps SS / +1.7 ps FF (was +20.1 / +4.7 on the clocked part only); spread 86.9 ps SS / 68.1 ps FF; bad cases fail (free scan_en; reg_clk held at 0: 87 registers)"
024,2026-12-25,views and hand-off dmap_top,,,,,,,,0809222,"the top's earliest-arrival twins at SS, TT and FF on run 023c (986 clock-to-output tables, up to 44.4 / 33.7 / 27.8 ps before the views); make handoff-folders, handoff-check (24 PASS lines, both levels' twins) and handoff-check-bad passed"
025,2026-12-25,make signoff dmap_chan (clean checkout),-0.1,-0.1,2.5,0,0,8123,,86bcdc1,"make signoff NUM_CORES=10 CHAN_SIGNOFF_CORES=4 in a fresh clone with an empty build folder: partition synthesis to views 16:14 to 19:48; detailed route 1 h 24 min (15802 to 0 markers in 9 iterations); 799 ECO swaps, 38 clock cells slowed, 11 routed hold buffers; touch-up left -0.12 ps; sign-off SIGNOFF FAIL on slack only: setup -0.118 ps at SS on 1 of 12,757 endpoints (u_stats.forward_mantissa[5] to a record data_out), 27 checks passed; power 57.051 mW; IR 0.486/0.552%"
025b,2026-12-25,touch-up and sign-off dmap_chan (from run 025's hold-route database),0.2,0,2.5,,0,8123,,2d8fe0d,"the touch-up's new useful-skew step slowed clkbuf_2_0__f_u_records.line_slice[1].lane_slice[2].u_record.gated_clk (SLVT to LVT), -0.1 to +4.1 ps with 3.3 ps of hold below; whole sign-off SIGNOFF PASS, 28 checks: setup +0.182 ps SS, hold +2.526 ps FF, power 57.051 mW, IR 0.486/0.552%"
025,2026-12-25,make signoff dmap_top (clean checkout; not finished),,,,,0,,,86bcdc1,"on run 025's partition views (before the touch-up fix): synthesis 19:49, clock tree 20:01, global route 20:25 (setup -19.4 ps SS, hold -21.5 ps FF before the routed ECOs), detailed route 18 min (0 markers), routed ECO 396 swaps; routed hold ECO 0 markers; route repair 2008 hold buffers, 0 markers; touch-up 4 spread + 31 SLVT swaps; final 21:36: setup +0.7 ps SS, hold -2.8 ps FF on g_channel[0].u_ports.stage[31]/D (SLVT input port register); sign-off stopped in its drc check at landing, no verdict"
026,2026-12-26,make signoff dmap_chan (clean checkout),1.6,0,1.6,0,0,8123,64910,f845a60,"make signoff NUM_CORES=10 CHAN_SIGNOFF_CORES=4 in a fresh clone with an empty build folder: synthesis to views 22:14 to 00:57; detailed route 1 h 05 min (15826 to 0 markers in 7 iterations); 686 ECO swaps, 33 clock cells slowed, 43 cells slowed for hold; touch-up 51 SLVT swaps, 1 put back for its input hold; sign-off SIGNOFF PASS, 28 checks: setup +1.576 ps SS, hold +1.594 ps FF, power 57.048 mW, IR 0.553%, equal to run 021's recorded figures"
026b,2026-12-26,top flow and sign-off dmap_top (on run 025b's partition),0.7,0,3.9,0,0,7794,49127,f845a60,"make -k top-signoff NUM_CORES=5 from synthesis in run 025b's clone brought to f845a60; touch-up 30 SLVT swaps, 1 put back for its input hold (g_channel[0].u_ports.stage[31]); final setup +0.7 ps SS, hold +1.1 ps FF; sign-off SIGNOFF OPEN, 28 checks pass (slack, drc, lvs, levels, clocks), ir open on its tool: row at 2.77% VDD; setup +0.742 ps SS, hold +3.918 ps, power 284.068 mW"
026,2026-12-26,make signoff dmap_top (clean checkout),8.8,0,3.6,0,0,7802,49211,f845a60,"top from synthesis on run 026's partition views: global route setup -25.9 ps SS, hold -25.7 ps before the routed ECOs; detailed route 19 min (13563 to 0 markers); 9 clock cells slowed; route repair 2005 hold buffers, 0 markers; touch-up 29 SLVT swaps, 4 put back for their input hold; final setup +4.4 ps SS, hold +4.1 ps FF; sign-off slack passed (setup +8.8 ps SS, hold +3.6 ps FF), ir 2.76/2.86% open on its tool: row; sign-off SIGNOFF OPEN, 28 checks pass, only ir open; drc clean; power 284.097 mW"
027,2026-12-26,top flow and sign-off dmap_top (M7 grid on the pin centres; on run 026's partition),6.0,0,1.9,0,0,7908,50315,048efa8,"make top-signoff NUM_CORES=10 in run 026's clone brought to 048efa8, from the floorplan on run 026's partition views: M7 every 8.808 um, offset 4.612 um, a pair on each copy's pin centres; global route setup -24.2 ps SS, hold -21.9 ps FF before the routed ECOs; detailed route 24 min (14839 to 0 markers); routed ECO 754 cells in the swap list, 4 clock cells slowed; route repair 1902 hold buffers, 0 markers; touch-up 12 clock cells and 25 cells to SLVT, 2 put back for their input hold; final setup +6.0 ps SS; sign-off SIGNOFF PASS, 30 checks: setup +6.048 ps SS, hold +1.948 ps FF, ir 1.55% VDD / 1.60% VSS at u_chan0 (was 2.77 / 2.86%), drc 0, power 284.086 mW"
027,2026-12-26,signoff --release dmap_chan (run 026's partition),1.6,0,1.6,0,0,8123,64910,f845a60,"signoff run signoff/dmap_chan.toml --release in run 026's clone and build, 4 cores, with the lock compared: SIGNOFF PASS, 29 checks; record 16 of 16 against runs/signoff.csv"
027,2026-12-26,signoff --release dmap_top (run 027's top),6.0,0,1.9,0,0,7908,50315,048efa8,"signoff run signoff/dmap_top.toml --release, 6 cores, alone after a first attempt was killed by the OOM killer beside the own checks and a --record run: SIGNOFF PASS, 30 checks; record 17 of 17 against runs/signoff.csv (run 026's top figures); own flat timing of run 027 fails (hold -5.7 ps FF shift), so the block is not released"
028,2026-12-26,make signoff dmap_chan (clean clone; RTL of b403311; frozen outline),3.6,0,2.4,0,0,8087,64355,1948961,"make signoff NUM_CORES=11 CHAN_SIGNOFF_CORES=4 from a clean clone of 1948961 (brought to 71f49b3 for the bench before the partition's sign-off): floorplan on the frozen core 200.232 x 133.650 um, 52.89% with the growth allowance; placed WNS -3.6 ps; global route setup -45.5 ps SS, 0 overflow; detailed route 57 min on 11 threads, 0 markers; routed ECO 422 cells to SLVT, 120 slowed for hold; hold route 7 buffers; touch-up 48 cells to SLVT, 1 put back; final setup +3.58 ps SS, hold +2.39 ps FF; sign-off SIGNOFF FAIL, 28 checks pass, electrical fails (21 pins over 320 ps at FF, worst 335.1 ps, 3 at SS and TT at 320.2 ps, all on one BUFx10's 81 loads); setup +3.581 ps SS, hold +2.388 ps FF, ir 0.572% VDD / 0.556% VSS, drc 0, power 56.756 mW, record 16 of 16"
028,2026-12-26,make signoff dmap_top flow (clean clone; on run 028's partition views),-13.8,-132.4,2.3,0,0,,,1948961,"top from synthesis on run 028's partition views, 22:01 to 00:45 at 11 threads: floorplan on the frozen core at 53.15% with the growth allowance; global route setup -49.3 ps SS, hold -15.3 ps before the routed ECOs (run 027: -24.2 ps); detailed route 27 min, 0 markers; routed ECO 627 cells in the swap list, 11 clock cells slowed; route repair 1949 hold buffers, 1 slew net, 0 markers; touch-up 8 clock cells and 44 cells to SLVT, 0 put back; final stage setup -13.8 ps SS (TNS -132.4 ps) at g_channel[0].u_dist.u_live_fifo.g_entry[2].u_gate.u_icg/ENA, hold +9.5 ps SS, +2.3 ps FF; sign-off started 00:45"
028,2026-12-27,signoff dmap_top (run 028's top),-13.8,-132.4,3.7,0,0,7930,50476,1948961,"signoff run signoff/dmap_top.toml -j 11, 00:45 to 01:57: SIGNOFF FAIL, 27 checks pass; slack fails (setup -13.845 ps at SS, u_chan0/in_ready to g_channel[0].u_dist.u_live_fifo.g_entry[2].u_gate.u_icg/ENA, 22 of 24042 endpoints), levels fails (the partition's report says FAIL), record fails (setup slack against 0.008801); hold +3.711 ps FF, ir 1.540% VDD / 1.592% VSS, drc 0, lvs and electrical pass, power 282.99 mW"
028,2026-12-27,flat timing of both levels (run 028's final netlists),-20.8,-329.7,2.4,,,,,1948961,"make flat-timing after make signoff was stopped: func SS setup -20.8 ps (TNS -329.7 ps), hold func +22.6 ps SS / +3.1 ps FF, shift +9.5 ps SS / +2.4 ps FF; spread 85.6 ps SS, 80.7 ps FF; FAIL on setup"
029,2026-12-27,dmap_chan slew ECO and final (run 028's 5_6_touchup.odb),3.7,0,3.1,0,0,8087,64356,2761986,"stage 5_7_slew (flow/scripts/eco_slew_chan.tcl) by the flow's stage call at 11 threads in run 028's clone: 1 net over 300 ps (net8316, BUFx10, 81 loads; 320.2 ps SS, 335.1 ps FF), a twin BUFx10 for 41 loads at 114.04 97.29 um; detailed route 37 min, 218/134/142/2/0 markers, peak 26.9 GB; no pin over 300 ps on its own extraction; final stage setup +3.7 ps SS, hold +3.1 ps FF; GDS, abstract (unchanged) and six one-corner views"
029,2026-12-27,signoff dmap_chan (run 029's partition),3.663,0,3.053,0,0,8087,64356,9e8fdab,"signoff run signoff/dmap_chan.toml -j 4: first run (04:12 to 05:05, on 2761986) failed only on the pending row dmap_chan:electrical, with every slew within the limit; second run after the row went (05:06 to 05:53): SIGNOFF PASS, 29 checks; worst slew 276.6 ps at FF; setup +3.663 ps SS, hold +3.053 ps FF, ir 0.572% VDD / 0.556% VSS, drc 0, power 56.755 mW, skew 64.4 ps, record 16 of 16"
029,2026-12-27,dmap_top touch-up and final (run 028's 5_6_clock_pins.odb on run 029's partition views),6.4,0,2.3,0,0,,,0dd9ea1,"extraction, touch-up, final stage and GDS merge by the flow's stage calls at 11 threads in run 028's clone: 8 clock cells to SLVT for the spread, 40 clock gates at enables under 8 ps to a faster threshold (27 SLVT, 9 LVT, 4 with their first gated buffer slowed to RVT), 41 cells to SLVT; final setup +6.4 ps SS, hold +2.3 ps FF"
029,2026-12-27,signoff dmap_top (run 029's top; first run),6.431,0,3.983,0,0,7930,50476,9e8fdab,"signoff run signoff/dmap_top.toml -j 10 beside the partition's, 04:18 to 05:43: SIGNOFF FAIL, 27 checks pass; slack fails only on the pending row dmap_top:slack; levels and record open, since the partition's sign-off folder was being rewritten (power 55.99 mW without the copies); setup +6.431 ps SS, hold +3.983 ps FF, ir, drc 0, lvs, electrical and clocks pass"
029,2026-12-27,flat timing of both levels (run 029's final netlists),0.3,0,3.1,,,,,9e8fdab,"make flat-timing on the top's first sign-off folder of run 029 and the partition's second: func SS setup +0.3 ps (u_chan2/index_s1[2] to g_channel[2].u_dist.epoch[7]), hold func +23.4 ps SS / +3.1 ps FF, shift +7.6 ps SS / +3.1 ps FF; spread 85.8 ps SS, 80.8 ps FF; PASS"
029,2026-12-27,signoff dmap_top (run 029's top; second run),6.431,0,3.983,0,0,7930,50476,9e8fdab,"signoff run signoff/dmap_top.toml -j 11 after the rows dmap_top:slack, levels and record went, 05:56 to 07:20: SIGNOFF PASS, 30 checks; setup +6.431 ps SS (u_chan2/in_ready to g_channel[2].u_dist.epoch[7]), hold +3.983 ps FF, ir 1.540% VDD / 1.592% VSS, drc 0, lvs, electrical and clocks pass, levels reads the partition's PASS, record 17 of 17, power 283.02 mW; netlist the same file as the first run's"
029,2026-12-27,own checks on run 029's sign-off folders,,,,,,,,9e8fdab,"four-state-sim PASS at both levels; scan-shift-sim PASS 8 of 8 chains (partition 6084 flops, top 11173); scan-shift-flat PASS 8 of 8 chains, 35509 flops; slvt-share PASS 18.5% partition, 4.4% top; ir-stand-in PASS 0.189% at the partitions' supply pins, 0.540% at channel 0's ring SRAM; ir-clock-cells PASS 0.95% at 1.25 x"
030,2026-12-27,synth to final dmap_chan (make signoff from a clean clone of d373f39),3.2,0,2.6,0,0,,,d373f39,"make signoff NUM_CORES=11 CHAN_SIGNOFF_CORES=4, partition chain 09:33 to 13:57 at 11 threads: placed -3.6 ps (as run 028), global route -51.3 ps (run 028 -45.5), detailed route 1 h 39 min to 0 markers, routed ECO 366 cells to SLVT, 101 slowed for hold, 5 clock cells slowed; hold route 6 buffers; touch-up 97 to SLVT; slew ECO twin for 41 of net8316's 81 loads (24 pins over 300 ps at SS, 29 at FF), routed in 41 min to 0 markers; final setup +3.2 ps SS, hold +2.6 ps"
030,2026-12-27,signoff dmap_chan (run 030),3.162,0,2.875,0,0,8087,64355,d373f39,"signoff run signoff/dmap_chan.toml -j 4 as make signoff calls it, 13:58 to 14:41 beside the top's flow: SIGNOFF PASS, 29 checks; setup +3.162 ps SS, hold +2.875 ps FF, worst slew 282.2 ps SS, ir 0.560% VDD / 0.545% VSS, skew 50.2 ps, drc 0, record 16 of 16, power 56.709 mW"
030,2026-12-27,dmap_top flow to final (part 2: make signoff carried on at f79e7c8),-1.6,-1.6,0.3,0,0,,,d373f39,make signoff in run 030's clone from 15:13: the top's detailed route from its global route (18 min 25 s at 11 threads; 14341 markers first; 0 at the end; peak 10.7 GB); routed ECO; hold route; route repair; touch-up with 55 gates faster; 9 clock cells and 112 cells to SLVT; final setup -1.6 ps SS (channel 2 entry 14 gate enable); hold +0.3 ps SS / +2.3 ps FF
030,2026-12-27,signoff dmap_top (part 2),-1.635,-1.635,0.328,0,0,7916,50269,d373f39,signoff run signoff/dmap_top.toml -j 11 as make signoff calls it; 16:22 to 17:08: SIGNOFF FAIL; 29 checks pass; slack fails on u_chan2/in_ready to g_channel[2].u_dist.u_live_fifo.g_entry[14].u_gate.u_icg/ENA (1 of 24042 endpoints); ir 1.538% VDD / 1.590% VSS; drc 0; levels and record pass; power 282.71 mW
030,2026-12-27,own checks (part 2),-8.4,-22.3,,,,,,d373f39,flat-timing FAIL: setup -8.4 ps func SS on the same endpoint; spread 77.6 ps SS; four-state-sim; scan-shift-sim; scan-shift-flat (35509 flops); slvt-share (18.5% / 4.5%); ir-stand-in and ir-clock-cells PASS; make signoff: partition views 0; sign-off runs 2; own checks 2; verdicts 2
030,2026-12-27,dmap_top touch-up and final (part 3: make signoff carried on at 1b1734d),5.8,0,0.3,0,0,,,1b1734d,second gate pass: 5 more gates faster (entry 14 of channel 2 from LVT at -1.6 ps to SLVT at +8.3 ps); 112 cells to SLVT; final setup +5.8 ps SS; hold +0.3 ps SS / +2.3 ps FF
030,2026-12-27,signoff dmap_chan (part 3),3.162,0,2.875,0,0,8087,64355,1b1734d,signoff run signoff/dmap_chan.toml -j 4; 18:00 to 18:31 beside the top's last stages: SIGNOFF PASS; 29 checks; every figure as in part 2 but the RTL simulation's run time
030,2026-12-27,signoff dmap_top (part 3),5.833,0,0.328,0,0,7916,50269,1b1734d,signoff run signoff/dmap_top.toml -j 11 after the partition's; 18:31 to 19:02: SIGNOFF PASS; 30 checks; setup +5.833 ps SS (u_chan2/in_ready to channel 2's entry 0 gate); hold +0.328 ps SS / +1.524 ps FF; ir 1.538% VDD / 1.590% VSS; skew 151.6 ps; drc 0; levels reads the partition's PASS; record 17 of 17; power 282.71 mW
030,2026-12-27,own checks (part 3),-0.9,-1.7,0.3,,,,,1b1734d,flat-timing FAIL: setup -0.9 ps func SS (u_chan2/index_s1[2] to channel 2's entry 0 gate enable); hold +3.3 ps FF func; +0.3 ps SS / +2.3 ps FF shift; spread 77.6 ps SS; four-state-sim; scan-shift-sim; scan-shift-flat (35509 flops); slvt-share (18.5% / 4.5%); ir-stand-in (0.540%); ir-clock-cells (0.94%) and signoff-verdicts PASS; make signoff 103 min 47 s: own checks 2
030,2026-12-27,make top-outline (run 030's placed top),,,,,,,,b3c099e,FAIL: lane u_chan0 | u_chan1 97.08 x 51.81 um; 0.2% cell fill; plain over 12 um; lanes 1|2 and 2|3 at 4.5% and 4.6% pass as logic; aspect 5.986:1 and cell fill 5.3% pass
031,2026-12-28,"synth to global route dmap_chan (clock pin 500 nm, 562d1d6)",-62.0,-38605.6,-0.5,0,,,,562d1d6,"make chan-views NUM_CORES=11 in the work tree at 562d1d6 from 14:13; placed -5.6 ps (run 030 -3.6), global route -62.0 ps setup and -0.5 ps hold at 0 overflow (run 030 -51.3 ps); stopped at 15:26 in its detailed route, so no routed, final or sign-off figures; make chan-layout-rules passes on its global-placed DEF (clock pin 48 x 500 nm) and make chan-layout-rules-bad fails M5.W.3 with the pin at 48 x 400 nm"
032,2026-12-28,"synth to views dmap_chan (clock pin 24 x 500 nm on one M5 track, af7ca51)",3.2,0,-3.2,0,0,,,af7ca51,"make chan-views in the work tree: NUM_CORES=11 from 16:44 to global route, restarted at 17:39 with NUM_CORES=14 from detailed route, views at 20:13; placed -5.6 ps and global route -62.0 ps before the stage's repair and -72.7 ps / -8.0 ps hold at its end, 0 overflow (the same figures as run 031, 48 x 500 nm pin); detailed route 1 h 0 min at 14 threads, 16936 markers first, 0 after the eighth iteration; routed ECO 1378 cells to SLVT (run 030: 366), 40 clock cells slowed; hold route 50 buffers, 43 min; touch-up 64 to SLVT; slew ECO 2 nets (346.3 ps at SS), 2 twins, route 27 min, 0 markers; final +3.2 ps setup, hold -3.2 ps at SS on three scan inputs in u_records"
032,2026-12-28,signoff dmap_chan,3.234,0,-5.31,0,0,8083,64297,af7ca51,"signoff run signoff/dmap_chan.toml -j 4 from make signoff NUM_CORES=11 CHAN_SIGNOFF_CORES=4, 20:13 to 20:47 beside the top's flow: SIGNOFF FAIL, 28 checks pass, slack fails on hold: -5.31 ps at FF (in_dec[10] to decision_s0[10], 4 input-port endpoints, 14.18 ps in all), -3.248 ps at SS (u_records data_out[9] scan path, 3 endpoints), -0.029 ps at TT, both modes; setup +3.234 ps SS; skew 64.9 ps; ir 0.371%; power 56.84 mW; drc passes on 59 of 294 windows with 35 M4.S.3 and 21 M4.S.4 among 29750 markers of stock rules, not judged; lvs, electrical, record 16 of 16 pass"
032,2026-12-28,own layout rules dmap_chan (run 032 final GDS),,,,,,,,af7ca51,"check_layout.py on build/dmap_chan/final/dmap_chan.gds: W.3 passes on M4 to M7 at any length (the clock pin one track wide) and every rule passes but M4.S.3 tips on adjacent tracks, 50 places: a signal M4 line end (49 at a VIA34) 8, 15 or 21 nm along the track from the M4 of the grid's via stack (VIA45_1_2_58_58) from an M2 rail to an M5 strap, on the next M4 shape across; the flow's deck on 4 um clips around the first six places flags M4.S.3 at each; sign-off's drc counts M4.S.3 among the rules that stock blocks break and does not judge it. The same check on run 031's placed DEF (48 x 500 nm pin) fails M5.W.3 at 101.172 135.310 101.220 135.810 um"
033,2026-12-29,"synth to views dmap_chan (tip mend, two-corner hold route; e3d1e44 to 1893fb5)",2.6,0,-1.1,0,0,,,1893fb5,"make chan-synth; partition at NUM_CORES=11 to global route (14:53 to 15:55) and 14 for detailed route (15:55 to 16:54); make chan-views NUM_CORES=12 from the routed ECO (17:07 to 18:51); make chan-views NUM_CORES=8 for the last tip stage, final and views (18:59 to 19:48); placed -5.6 ps; global route -72.7 ps / -8.0 ps hold, 0 overflow; detailed route 16936 markers first, 0 at the end; hold route 62 buffers at both corners and 51 M4.S.3 places mended (49 nets), 0 left, 0 markers; touch-up 49 to SLVT; slew ECO 2 twins, its route left 1 place; last tip stage 1 net, 0 places left; final +2.6 ps setup, hold -1.1 ps at FF"
033,2026-12-29,signoff dmap_chan (run 033),2.591,0,-1.119,0,0,8083.6,64309,1893fb5,"signoff run signoff/dmap_chan.toml -j 6 (make chan-signoff), 19:49 to 20:21: SIGNOFF OPEN, 28 checks pass, slack open on hold at FF: -1.119 ps (u_solve.record_s4[14] to u_records.line_slice[3].lane_slice[1] data_out[2]) and -0.6 ps, 2 endpoints, both modes; hold +0.892 ps SS, +1.472 ps TT; setup +2.591 ps SS; skew 66 ps; ir 0.371%; power 56.841 mW; drc 0; lvs, electrical, record 16 of 16 pass"
033,2026-12-29,own layout rules dmap_chan (run 033 final GDS),,,,,,,,1893fb5,"check_layout.py on build/dmap_chan/final/dmap_chan.gds: PASS, 0 of 18 rules broken (W.3, S.1 to S.3 on M4 to M7, M2 and M3 end to end); on the GDS of the database before the last tip stage: FAIL M4.S.3, 1 place (net7141, left by the slew ECO's route)"
