Trial synthesis
===============

The first synthesis of the full RTL (commit f5d2a4a) was run for both
values of the sizing parameter, with the flow's settings of that commit
(``make synth``, Yosys with the ASAP7 WC libraries, LVT, RVT and SLVT allowed,
no adder map). Counts are standard cells without the 22 macros, before scan
and before placement buffers.

=====================  ============  =====================  =====  =====  =====
FINE_TILES_PER_CYCLE   Cells         Std-cell area (um2)    Flops  ICGs   SLVT
=====================  ============  =====================  =====  =====  =====
16                     26,829        3,502                  4,180  60     16.5%
8                      27,346        3,537                  4,189  60     16.2%
=====================  ============  =====================  =====  =====  =====

The design at 16 is 26,829 cells against the plan's estimate of about 50,000,
that is 46% below it. The estimate is corrected, not the parameter: the
region tests share one completed edge term from the broadcast stage and need
only shifts and a sign per region, and the fine test needs the same per tile,
so the datapath is smaller than the plan assumed. Nothing was removed to get
there and nothing was added to approach the estimate.

Setting the parameter to 8 saves no area in this RTL (517 more cells),
because the two-pass fine test keeps the same per-edge precomputation and
adds the pass control, and the region tests, not the fine test, hold most of
the cells. 8 also bounds the rescan at 0.5 entry per cycle, so 16 stays.

The macros add 9,630 um2 in the Liberty view. With scan flops counted at
their scan size, cells and macros come to 13,637 um2, which at 52% gives the
core outline used by the trial placement.
