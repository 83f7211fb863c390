Partition repairs and the frozen partition outline: run 028
===========================================================

Two datapath faults in ``dmap_chan`` and one flow fault that their repair
exposes went into one layout update. Run 028 is ``make signoff NUM_CORES=11
CHAN_SIGNOFF_CORES=4`` from a clean clone of 1948961 (the RTL of b403311 and
the frozen partition outline), brought to 71f49b3 for the bench before the
partition's sign-off started. The partition and the top were both rebuilt from
synthesis. Nothing was copied from an earlier build, since this machine held
none.

The most confident LLR had the wrong sign at x' = -4096
-------------------------------------------------------

``chan_llr`` formed ``-x' * gain`` as ``x' * (-gain)`` and then added a wrap
correction of ``-8192 * gain`` when x' was ``13'h1000``, and forced the first
distance's sign negative for that case, so ``d_1`` was held in 13 bits at
-4096. The specification's rule (a positive LLR favours bit 0, and
``d_1 = -x'``) asks for +4096 there, so the MSB slot of that axis must be +31.
The reference model wrapped ``d_1`` the same way, so the bench's model compare
could not see it.

The product ``x' * (-gain)`` is already exact in 22 bits at x' = -4096, so the
fix (b403311) drops the correction and the forced sign, and the model forms
``d = -x`` without wrap. ``d_2`` was formed from ``|x'|`` in 14 bits already.
The other negations and absolute values that a search of ``rtl/`` and
``model/`` finds (unary minus, and inversion by a sign bit) were read for the
same fault: the later distance steps and the LLR chain's folds run in 14 and 36
bits, the solve's conjugates are formed inside wide products, and the whitening
and residuals saturate or wrap as the specification defines. None of them
negates a value at its most negative code. Negations written in other forms
were not searched for.

Bin 0 was taken to follow bin 8191
----------------------------------

``chan_history`` formed ``last_bin + 1`` in 13 bits, which wraps 8191 to 0, so
bin 0 after bin 8191 was whitened with bin 8191's residual. The model compared
in 13 bits as well. Both now compare in 14 bits (b403311), as Datapath
arithmetic 5 has it ("the sum is taken without wrap").

Tests
-----

The bench's ``packing`` run gained both cases of the reports (04ea5ed), after a
reset of its own, because sign-off allows twelve bench runs and all are taken.
Each case also runs alone (``+test=llr_edge``, ``+test=bin_wrap``). The words
that matter are held to constants from the specification's arithmetic
(``tests/cases/spec_words.py``), not to the model, and each case also checks an
earlier word and the record read. ``make llr-unit`` (71f49b3, in ``make
function``) drives ``chan_llr`` alone at one, two and three taps against the
model and an own calculation, about 38,000 words a tap count.

==============================  =========================  =========================
test                            unmended (2e9976b)         mended (b403311)
==============================  =========================  =========================
``llr_edge``, bin 100 word      ``861`` (-31, -31), fails  ``85F`` (+31, -31), passes
``bin_wrap``, bin 0 word        ``EBA`` (-6, -6), fails    ``D75`` (-11, -11), passes
``make llr-unit``, 1 / 2 / 3    22,679 / 22,679 / 17,977   0 / 0 / 0 failures
taps                            failures
==============================  =========================  =========================

The first case reproduces the report exactly: record ``0x5FF801FF`` read with
its lag valid, x' = (-4096, 509), ``861`` against ``85F``. The second does not
reproduce the report's words. With the stimulus as the bench reads it, the
record read for bin 0 is ``0x5EE3DC00`` (E = 2, Pm = 494, R1 = 247), and the
specification's arithmetic gives ``EBA`` with bin 8191's lag and ``D75`` with
no lag valid (vm = 370, q2 = 2833, shift 23). The unmended RTL gives ``EBA`` and
the mended one ``D75``, both equal to that calculation, while the report gives
``F3E`` and ``EFB``, which no averaging shift from 0 to 7 yields here. The test
holds ``D75``. The difference from the report's figures is not traced.

The partition outline is an input
---------------------------------

``floorplan_chan.tcl`` derived the core on every run from the synthesized cell
area, the growth allowance and 53%, while the top took its frozen core as an
input, and the CI floorplan check accepted 47% to 59%. The die had 28 um2 left
below the die_area_um2 goal's upper bound, so the netlist change of b403311
could have moved the outline, and the top's frozen floorplan with it. The
partition now takes ``CHAN_CORE_SIZE = 200.232 133.650`` (1948961), reports the
utilization that its netlist gives there and stops above
``CHAN_UTILIZATION_LIMIT`` (55%). ``scripts/check_floorplan.tcl`` holds the
setting and the placed die to the frozen figures, and CI runs it on two bad
inputs (a config one row taller, a database one row taller), where it fails.

The partition's layout
----------------------

The partition's chain ran from 19:10 to 22:01 (2 h 51 min at 11 threads), and
its sign-off from 22:01 to 22:37 on 4 cores beside the top's flow.

==============================  ====================  ====================
figure                          run 026 (f845a60)     run 028 (1948961)
==============================  ====================  ====================
synthesized cells               58,141                58,182
core (um)                       200.232 x 133.650     200.232 x 133.650
                                (derived)             (frozen input)
placed WNS                      \-                    -3.6 ps
global route, setup at SS       -54.6 ps              -45.5 ps, 0 overflow
detailed route                  1 h 05 min, 10 thr.   57 min, 11 threads
routed ECO                      686 cells to SLVT     422 cells to SLVT,
                                                      120 slowed for hold
hold route                      \-                    7 buffers
touch-up                        51 to SLVT, 1 back    48 to SLVT, 1 back
sign-off setup at SS            +1.576 ps             +3.581 ps
sign-off hold at FF             +1.594 ps             +2.388 ps
ir VDD / VSS (limit 0.6%)       0.49% / 0.55%         0.572% / 0.556%
clock skew                      72.1 ps               64.3 ps
cell area (um2)                 8,123                 8,087
power                           57.05 mW              56.76 mW
electrical                      pass                  **fail**
verdict                         SIGNOFF PASS, 28      SIGNOFF FAIL, 28 pass
==============================  ====================  ====================

Sign-off's electrical check failed on slew: 21 pins over the 320 ps limit at
FF (worst ``_069192_/A1``, 335.1 ps) and 3 at SS and TT (320.2 ps), every one
an AO21 input on ``net8316``, which a placement buffer (``place8316``, BUFx10)
drives to 81 loads of a record select. The flow repairs slew before routing at
the slow corner with a 20 ps margin, and nothing after routing looked at the
fast corner, where this net reads 15 ps higher than at SS. Every other check
passed, the record check among them (16 of 16 within 2% of
``runs/signoff.csv``).

Two ECOs were tried on a copy of the routed partition (``5_6_touchup.odb``),
each on parasitics extracted in a session of their own
(``flow/scripts/eco_slew_chan.tcl``, ``make chan-slew-eco``, outside the
chain):

======================================  ==========  ==========  ================
``place8316`` on ``net8316``            SS worst    FF worst    result
======================================  ==========  ==========  ================
as routed, BUFx10                       320.2 ps    335.1 ps    fails
BUFx12f, on the routed wires            313.0 ps    332.1 ps
BUFx16f, on the routed wires            304.6 ps    328.2 ps
BUFx24, on the routed wires             under 300   325.9 ps    still over at FF
twin buffer for the 41 farther loads    \-          \-          not routed
======================================  ==========  ==========  ================

Sizing barely moves the fast corner, so the slew is the wire's. The twin takes
the loads beyond the median along the longer side of the loads' box and stands
at their centre, fed from the same input net, so it adds no stage. Its detailed
route, of ``net8316``, the twin's net and ``net8324`` with every other wire
kept, read 218 markers after the first iteration, then 134 and 142, at about 20
minutes an iteration on 4 threads beside the top's flow, and was stopped.
``6_final.odb`` therefore does not read the ECO, and the partition of run 028
keeps the failing net. What the route needs is not traced: the twin's place
among the record lines' wiring and the 120 rerouted loads are the first
suspects.

The top's layout
----------------

The top's flow ran from 22:01 to 00:45 on run 028's partition views (the views
of the failing partition, since the ECO did not land), at 11 threads beside the
partition's sign-off and the ECO attempt. Its final stage misses setup.

==============================  ====================  ====================
figure                          run 027 (048efa8)     run 028 (1948961)
==============================  ====================  ====================
floorplan, with 15% growth      \-                    53.15% of the core
global route, setup at SS       -24.2 ps              -49.3 ps
detailed route                  24 min, 0 markers     27 min, 0 markers
routed ECO swap list            754 cells             627 cells
route repair hold buffers       1,902                 1,949
touch-up                        25 to SLVT, 2 back    44 to SLVT, 0 back
final setup at SS               +6.0 ps               -13.8 ps (TNS -132.4)
final hold at FF                \-                    +2.3 ps
==============================  ====================  ====================

The worst endpoint is the enable of a live-FIFO entry's clock gate in channel 0
(``g_channel[0].u_dist.u_live_fifo.g_entry[2].u_gate.u_icg/ENA``). Sign-off's
setup report (func, SS) gives the path: it starts at ``u_chan0/in_ready``, which
run 028's partition view puts 793 ps after the partition's clock pin, and runs
through five SLVT gates (NOR2, a buffer, AO21, an inverter and two AND3) to the
enable, -13.8 ps against a gate clocked 1,367 ps after the edge. The touch-up
swaps cells on paths under 8 ps to SLVT, and every cell of this path was SLVT
already. Why run 028's top reads 25 ps worse than run 027's at global route was
not traced. Its RTL and frozen outline are the same as run 027's, while its
synthesis, the partition views and the thread count (11 against 10) are new.

The top's sign-off (00:45 to 01:57, 11 cores) gave **SIGNOFF FAIL** with 27
checks passing. Slack fails on the path above (22 of 24,042 endpoints, -132.4
ps in all), levels because the partition's report says FAIL, and record because
setup moved past 2% of the period from ``runs/signoff.csv``. Hold is +3.711 ps
at FF, ir 1.540% VDD and 1.592% VSS at ``u_chan0`` against 1.8%, and drc, lvs,
electrical and clocks pass. Power is 282.99 mW. ``make signoff`` was stopped
in its own checks at landing. ``make flat-timing`` was then run alone on the
final netlists and sign-off SPEFs: setup -20.8 ps at SS in the functional mode
(TNS -329.7 ps), every hold figure met (shift at FF +2.4 ps, where run 027
missed by 5.7 ps), and a spread of 85.6 ps at SS against 100. Scan shift, SLVT
share, the IR stand-in and clock-cell IR were not run on run 028.
