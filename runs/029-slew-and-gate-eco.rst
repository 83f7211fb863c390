Slew ECO of the partition and clock-gate touch-up of the top: run 029
=====================================================================

Run 028 (``runs/028-partition-repairs.rst``) left the partition failing
sign-off on slew and the top missing setup by 13.8 ps. Run 029 takes both
routed databases of run 028 on from their last ECO stage, in run 028's clone
brought to each commit below, by the flow's own stage calls (ORFS ``run`` with
each stage's script, 11 threads):

- the partition from ``5_6_touchup.odb``: the slew ECO (``5_7_slew``, 2761986,
  now a stage of the chain between the touch-up and the final stage), then the
  final stage, GDS, abstract and the six one-corner views;
- the top from ``5_6_clock_pins.odb``: extraction, the touch-up with the new
  clock-gate step (0dd9ea1), the final stage and the GDS merge with the new
  partition GDS, all on the new partition views.

The top's stages up to the clock pins (clock tree, routes, ECOs, route repair)
are run 028's and read run 028's partition views, which the slew ECO changed
only inside the partition: the abstract is the same file, and ``in_ready``'s
arc at SS moved from 742.89 to 742.35 ps at its first load index.

Partition: a twin for the slew buffer
-------------------------------------

``flow/scripts/eco_slew_chan.tcl`` reads the routed partition on parasitics
extracted in a session of its own and lists every pin over
``CHAN_ECO_SLEW_GUARD`` (300 ps, 20 ps under the limit) at either corner. It
found one net, ``net8316`` (``place8316``, BUFx10, 81 loads), 30 pins over at
SS and 33 at FF (worst 320.2 and 335.1 ps). A twin BUFx10 fed from the same
input net takes the 41 loads beyond the median along the longer side of the
loads' box, at their centre (114.04, 97.29 um); only the twin is legalised
(1.6 um), and the three nets that changed lose their wires. The detailed route
(03:21 to 04:03, 11 threads, peak 26.9 GB) read 218, 134, 142, 2 and 0 markers
in its five iterations, about 11.5 minutes each. Run 028's attempt was stopped
after the third, at 4 threads, where this route was still on its way. On its
own extraction of the routed result, no pin is over 300 ps at either corner.

The final stage reads setup +3.7 ps at SS and hold +3.1 ps at FF.

Sign-off of the partition (``signoff run signoff/dmap_chan.toml -j 4``):

======================  ====================  ======================
figure                  run 028               run 029
======================  ====================  ======================
electrical              fail (335.1 ps FF)    pass, worst 276.6 ps at
                                              FF (``_083102_/B``)
setup at SS             +3.581 ps             +3.663 ps
hold at FF              +2.388 ps             +3.053 ps
ir VDD / VSS            0.572% / 0.556%       0.572% / 0.556%
clock skew              64.3 ps               64.4 ps
placed cells            64,355                64,356
power                   56.756 mW             56.755 mW
record                  16 of 16              16 of 16
verdict                 SIGNOFF FAIL, 28      **SIGNOFF PASS**, 29
======================  ====================  ======================

The first sign-off of run 029 (04:12 to 05:05) read every electrical item
within its limit and failed only on the pending row ``dmap_chan:electrical``,
which sign-off asks to remove once nothing fails under it. The row went in
9e8fdab, and the second run (05:06 to 05:53) gives SIGNOFF PASS with 29 checks
passing.

Top: faster clock gates at the live-FIFO enables
------------------------------------------------

Run 028's misses all end at ``ENA`` of the live-FIFO entry gates of channels 0
and 2, on paths from ``u_chan0/in_ready`` (and ``u_chan2``'s) through gates that
were all SLVT already. The gates themselves were ``ICGx1_ASAP7_75t_R``, whose
enable setup at SS is about 66 ps. On run 028's routed top a probe (not kept) swapped each
of the 22 failing gates alone: the LVT form gains 16 to 19 ps at the enable and
the SLVT form 24 to 27 ps, and the branch below then clocks earlier, so the
hold of what it launches falls by 3 to 4 ps (LVT) or 4 to 6 ps (SLVT), mostly
on scan hops into the next entries' ``SI`` pins.

The touch-up (``flow/scripts/eco_touchup_top.tcl``) therefore gives each gate
whose enable misses by less than its 8 ps guard its SLVT form, or else its LVT
form, where the enable gains, every register and gate below keeps the 8 ps
guard on its data inputs and the 5 ps hold floor on the loads of its outputs,
and its own inputs keep the floor. Where neither form keeps them, each is
tried again with the gated clock's first buffer in its slower form, which gives
the branch back the time. On run 029 it took 40 gates: 27 to SLVT, 9 to LVT, and
4 with their first buffer slowed from LVT to RVT (channel 0's entries 15 and
14 to SLVT, 1 and 9 to LVT). A threshold swap keeps every wire, so nothing was
routed again.

On run 028's views, the same stage on run 028's top read +5.9 ps at SS in the
final stage before the partition ECO existed (a scratch copy, not kept). On
run 029's views:

======================  ====================  ======================
figure                  run 028               run 029
======================  ====================  ======================
touch-up                44 cells to SLVT      40 gates faster, 41
                                              cells to SLVT
final setup at SS       -13.8 ps              +6.4 ps
final hold at FF        +2.3 ps               +2.3 ps
sign-off setup at SS    -13.845 ps            +6.431 ps
sign-off hold at FF     +3.711 ps             +3.983 ps
======================  ====================  ======================

The top's first sign-off of run 029 (04:18 to 05:43, -j 10 beside the
partition's) passed every check on the layout, with ir, drc, lvs and
electrical among them, and left slack failing only on the pending row
``dmap_top:slack`` (sign-off asks for its removal). Levels and record stayed
open, since the partition's sign-off folder was being rewritten during that
run: the top's power, which counts each copy's power from the partition's own
run, read 55.99 mW without the copies, against 284.1 mW recorded. The rows
``dmap_top:slack``, ``levels`` and ``record`` went, and the top's sign-off ran
again after the partition's had passed.

The top's second sign-off (05:56 to 07:20, -j 11, on 9e8fdab's pending list)
gives **SIGNOFF PASS** with 30 checks passing. Levels reads the partition's
report as PASS, and record is within 2% of ``runs/signoff.csv`` on all 17
figures. Its netlist is the same file as in the first run.

======================  ====================  ======================
figure                  run 027 (048efa8)     run 029
======================  ====================  ======================
setup at SS             +6.048 ps             +6.431 ps
hold at FF              +1.948 ps             +3.983 ps
ir VDD / VSS (1.8%)     1.55% / 1.60%         1.540% / 1.592%
clock skew (own regs)   151.4 ps              150.9 ps
power                   284.1 mW              283.02 mW
placed cells            \-                    50,476
verdict                 SIGNOFF PASS, 30      **SIGNOFF PASS**, 30
======================  ====================  ======================

Own checks
----------

Run on the sign-off folders of run 029: the IR checks on the second runs of
both levels, the others on the top's first run (whose netlist is the same file
as the second's, and whose layout is the same database) and the partition's
second:

======================  =============================================
check                   result
======================  =============================================
``make flat-timing``    PASS: setup +0.3 ps at SS in the functional
                        mode, from ``u_chan2/index_s1[2]`` into
                        ``g_channel[2].u_dist.epoch[7]``; hold +23.4 /
                        +3.1 ps (func SS / FF), +7.6 / +3.1 ps (shift);
                        spread 85.8 ps at SS against 100
``make slvt-share``     PASS: 18.5% of the partition's 64,356 cells,
                        4.4% of the top's 50,476, against 32%
``make scan-shift-sim`` PASS: 8 of 8 chains flush in the partition
                        (6,084 flops) and in the top (11,173 flops)
``make scan-shift-flat`` PASS: 8 of 8 chains flush through the top's and
                        four partitions' final netlists, 35,509 flops
``make four-state-sim`` PASS at both levels
``make ir-stand-in``    PASS: 0.189% at the partitions' supply pins,
                        0.540% at the worst own instance (channel 0's
                        ring SRAM), against 1.8%; on the second run's
                        folders
``make ir-clock-cells`` PASS: worst clock cell 0.95% at 1.25 x virus
                        power (``u_chan2/clkbuf_3_6_0_u_llr.stage_clk``),
                        against 2%
======================  =============================================

Flat timing passes with 0.3 ps to spare, where the top's sign-off, on the
partition views, reads +6.431 ps on the same endpoint (from ``u_chan2/in_ready``): the flat reading of a path out of a
partition is a few ps worse than the view's, as in run 028 (-20.8 against
-13.8 ps). The margin is thin and is not otherwise covered.
