First synthesis of both levels
==============================

Both levels were synthesized through the flow (``make chan-synth top-synth``) at the slow
corner, with LVT first, SLVT allowed, ``SYNTH_ARGS = -noabc``, an empty adder map and
DFFHQx4 kept out. The top keeps ``dmap_chan`` as a black box. These counts set the
partition outline and are the figures against which ``WINDOW_TAPS`` (2 here) is judged.

===========  =======  ======  ========  ====  ==========  =============  ==========  =====
level        cells    flops   buffers   ICG   logic [1]_  cell area um2  macros      SLVT
===========  =======  ======  ========  ====  ==========  =============  ==========  =====
dmap_chan    80,093   5,109   5,186     51    74,901      9,354 [2]_     4 x 256x128 19.1%
dmap_top     35,054   10,287  2,245     195   32,800      4,982 [2]_     4 x 256x256 9.7%
===========  =======  ======  ========  ====  ==========  =============  ==========  =====

.. [1] Cells without buffers, ties and macros, the count that sign-off holds to 1.5 times
   the planned size.
.. [2] Yosys area without the macros.

Synthesis took 8 minutes for the partition (most of it in ABC) and about one minute for
the top. From the tool::

   Chip area for module '\dmap_chan': 14971.724400
   Chip area for module '\dmap_top': 16154.359480

The partition is three times the 26,000 cells that the plan assumed and 40% over its
area estimate. Most of the count is arithmetic: 11,925 XNOR2, 5,782 MAJ and 3,520 XOR2
cells come from the multipliers and adders, which the empty adder map leaves to ABC as
plain gates. Its 74,901 logic cells sit just under the 78,000 that sign-off allows for the
limits' 52,000. The top holds 10,287 flops against the plan's 5,400, mostly in the live
FIFOs, skid buffers and packing registers.

Scan-swapped (every DFFHQNx1 becomes SDFHx1), the partition holds 9,840 um2 of cells.
With 15% for the tree, repair and the SRAM hold buffers, and the 5,618 um2 of macros, the
53% target gives a core of 218.97 x 146.07 um (31,985 um2), against the plan's
166 x 111 um. Four such partitions and their ring columns make a top row of about
1,100 um rather than 910, so the 6:1 top outline needs another look.

Not checked here: the top's own flop count against its RTL, and whether one window tap
would bring the partition back near the plan; that is a decision for the architecture.
