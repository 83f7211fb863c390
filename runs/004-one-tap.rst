One tap, and the record update as the worst path
================================================

Run 001 synthesized the partition at two taps to 80,093 cells, three times the
26,000 planned. One tap removes the degree-two determinant, one lag of the
statistics and one of the whitening. We set ``WINDOW_TAPS`` to 1, corrected the
tap, variance and LLR shifts (the first formulas had the reciprocal's exponent
with the wrong sign, so most taps saturated), and reworked the longest stages of
run 003: one-hot record reads in the cache, the record update computed for all
eight exponents of the fresh record at once, and the LLR chain in carry-save
form with one multiply per axis. Run 004 is ``make ci-flow`` from an empty build
folder on that RTL, then ``make chan-place``, on 4 threads.

=============================  ====================  ====================
figure                         run 003b (two taps)   run 004 (one tap)
=============================  ====================  ====================
cells after synthesis          56,409                51,241
flops                          4,363                 4,639
core (um)                      195.97 x 130.68       192.46 x 128.52
WNS, global placement (ps)     -471.6                -366.5
WNS, detailed placement (ps)   -475.7                -362.9
TNS, detailed placement (ns)   -591.9                -390.4
hold WNS, ideal clocks (ps)    +7.0                  +10.9
cells placed (no taps)         68,330                62,466
SLVT placed                    11.5%                 11.8%
=============================  ====================  ====================

Note that run 003b's netlist was already partly reworked, so its column is not
the plain two-tap design of run 001. The worst groups after detailed placement::

   -362.9 ps   36    903  u_records.fresh_select[*] -> u_records...u_record.data_out[*]
   -319.3 ps   33    121  u_records...u_record.data_out[*] -> u_records...u_record.data_out[*]
   -306.0 ps   33      6  u_llr.q_sign_three -> u_llr.llr_q[*]
   -258.8 ps   34     10  u_llr.u_variance_recip.digit_stage[*].digits_reg[*] -> u_llr.q_high_one[*]
   -241.4 ps   29     26  u_whiten.products_w[*] -> u_whiten.whitened[*]
   -230.0 ps   31     14  u_solve.record_s4[*] -> u_solve.order_one.vnum_s5[*]

The first two rows are the record update at W: the fresh read of the line, the
unpack, the average, the pack and the write, in one cycle. Its logic alone is
about 1.02 ns in our unplaced estimate, so no placement setting will close it.
A forwarding register from the update to the next read-modify-write of the same
line would split it in two, but that is a bypass the plan does not have, and it
changes what the record pipeline model checks. It is the next architecture
change to review. The LLR, reciprocal and whitening stages are 230 to 310 ps
over and need one more register each, which the latency budget allows (21
cycles against 24).

The whole CI flow target took 24 min 22 s, against the 20 minutes that CI aims
at. Global placement, with its two timing-driven passes, is half of it.

Not run: clock tree, routing, hold repair and the shift mode's own timing.
