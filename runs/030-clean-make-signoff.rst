Clean make signoff of d373f39: run 030
======================================

Run 030 is ``make signoff NUM_CORES=11 CHAN_SIGNOFF_CORES=4`` from a clean
clone of d373f39, the first head that holds the slew ECO (``5_7_slew``) and
the top's clock-gate step as stages of the chain. It started at 09:33 on a
machine whose build folder was empty, so both levels were rebuilt from
synthesis and nothing was copied from an earlier build. The commits after
d373f39 that this record's figures land with change only documents and
``runs/``.

The partition's layout
----------------------

The partition's chain ran from 09:33 to 13:57 (4 h 24 min at 11 threads). A
clean-clone CI run of 6806adb (10:00 to 10:13) ran beside its global route.

==============================  ====================  ====================
figure                          run 028 + 029         run 030 (d373f39)
==============================  ====================  ====================
synthesized cells (sign-off)    58,182                58,182
core (um)                       200.232 x 133.650     200.232 x 133.650
placed WNS                      -3.6 ps               -3.6 ps
global route, setup at SS       -45.5 ps, 0 overflow  -51.3 ps, 0 overflow
detailed route                  57 min, 11 threads    1 h 39 min, 11 threads,
                                                      16,581 markers first,
                                                      0 after the seventh
                                                      iteration
routed ECO                      422 cells to SLVT,    366 cells to SLVT,
                                120 slowed for hold   101 slowed for hold,
                                                      5 clock cells slowed
hold route                      7 buffers             6 buffers, 42 min route
touch-up                        48 to SLVT, 1 back    97 to SLVT, 1 back,
                                                      1 clock cell slowed
slew ECO                        net8316, 41 loads to  net8316, 41 loads to
                                a twin (run 029)      a twin; 24 pins over
                                                      300 ps at SS, 29 at FF
                                                      (worst 320.0 / 335.6)
slew ECO route                  37 min, 0 markers     41 min, 0 markers
final setup at SS / hold        +3.7 ps / +3.1 ps     +3.2 ps / +2.6 ps
==============================  ====================  ====================

The placed database reads the same worst slack as run 028's, at the same
thread count, and the runs part at the global route (-51.3 ps against -45.5).
What differs there is not traced: sign-off counts the same 58,182 synthesized
cells as in run 028, and the machine is a new one. The buffer that failed run
028's electrical check is on the same net again, and the slew stage gave it the
same twin at the same place.

Sign-off of the partition (``signoff run signoff/dmap_chan.toml -j 4``, as
``make signoff`` calls it, from 13:58 to 14:41 beside the top's flow):

======================  ====================  ======================
figure                  run 029               run 030
======================  ====================  ======================
setup at SS             +3.663 ps             +3.162 ps
hold at FF              +3.053 ps             +2.875 ps
worst slew              276.6 ps at FF        282.2 ps at SS
                                              (``u_records`` SE pin)
ir VDD / VSS (0.6%)     0.572% / 0.556%       0.560% / 0.545%
clock skew              64.4 ps               50.2 ps
placed cells            64,356                64,355
power                   56.755 mW             56.709 mW
drc                     0                     0
record                  16 of 16              16 of 16
verdict                 **SIGNOFF PASS**, 29  **SIGNOFF PASS**, 29
======================  ====================  ======================

This is the first SIGNOFF PASS of the partition from a clean ``make signoff``
since the repairs of b403311. Mutants read 26 of 30 and 20 of 20 in control,
coverage 99.1% of lines and 97.5% of branches, and the bench 15 of 15 items.

The top's layout
----------------

The top's flow started at 13:58 on run 030's partition views, at 11 threads:
floorplan at 53.15% of the core, placement with setup +28.4 ps, the clock tree
by 14:22 and global route from 14:22. At the time these figures landed
(14:42) it was in global route, and its sign-off and the own checks, which
``make signoff`` runs after both levels, had not started. This record gives
no figure of the top of run 030.
