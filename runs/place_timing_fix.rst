Placement after the timing fixes
================================

The RTL of commit 91de421 (merged into main as b75787d) was synthesised and
placed with the flow of commit 48a951e (``make place NUM_CORES=4``). The
outline grew with the cells to a core of 351.702 x 78.300 um at 52%; the
macro row keeps its channels of 8.1 um.

.. image:: place_timing_fix.png
   :width: 100%

Timing at the slow corner, ideal clocks, 5% derates, 30 ps setup uncertainty,
from the tool's report::

    tns max 0.0
    worst slack max 36.6
    worst slack min -13.0

Cause and fix. The trial placement (trial_place.rst) missed by 112.9 ps in
three places, all logic depth. Each was moved between stages without adding
a stage to the rescan latency, which stays 7 edges after the grant:

* Coarse test. The broadcast stage now completes floor(V/128), 3a and 3b,
  so finished values cross the strip. Each region picks its multiples of a
  and b by sign from wired shifts, adds them in one carry-save level, and
  splits the sign chain at bit 13 between its two stages (six more flops
  per region). The skid buffer keeps its oldest primitive in a fixed head
  register, which takes the read-pointer select out of the arithmetic.
* Fine test. The edge capture completes floor(V/32), the region's shares and
  3b; the next stage forms the four tile-row sums; the last stage tests the
  sign of a two-operand sum per tile.
* Region pick. The pick is computed for both outcomes of the region switch
  and one is selected at the end, so it behaves exactly as before. A pick
  from a registered, one cycle older copy of the append regions was also
  placed and discarded: it lowered the sorted workload's accept rate from
  1.000 to 0.977 and placed worse (+16.7 ps).

==============================================================  ==============  ==============
Path                                                            Before (ps)     After (ps)
==============================================================  ==============  ==============
broadcast -> region test, first stage                           -112.9 (26)     +119.9 (20)
skid buffer -> broadcast                                        -0.2 (24)       +152.7 (20)
fine test, last stage -> output queue                           -67.3 (27)      +84.7 (22)
fine test, stage 6                                              -46.3 (27)      +145.7 (19)
region pick                                                     -40.8 (30)      +84.4 (22)
stall path, close_pending -> bank address                       +225 (17)       +172.4 (18)
stall path, touched -> arbiter -> bank register                 +191 (19)       +158.0 (18)
worst path overall                                              -112.9          +36.6
==============================================================  ==============  ==============

Levels count every driving cell after the launching flop, buffers included.
The five worst paths are now all in the fine test's edge capture, from the
setup-store read data to ``u_fine_test.captured_offset`` (+36.6 to +43.5 ps,
18 to 20 levels). The macros' early clock, planned for hold, also helps this
stage once the clock tree is built; that was not run here.

The bench's figures are unchanged line for line. The count went from 26,851
to 32,862 cells (with the 22 macros) and from 13,133 to 13,762 um2 of area
with the macros, mostly the twelve 28-bit row adders and the adders of the
edge capture. At FINE_TILES_PER_CYCLE = 8 the directed, random and stall runs
pass and the workload runs give 0.567 and 0.492 per cycle, under 0.8 as the
plan expects. Hold was not repaired at this stage.
