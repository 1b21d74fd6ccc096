Second full sign-off run
========================

``signoff run signoff/binner.toml --record`` ran every check in both modes
(func and shift) at SS, TT and FF on variant ``base_fix``: netlist of commit
b75787d, layout from ``make fix`` at commit c284d23, which rebuilt the block
from synthesis with the changes below. The verdict was SIGNOFF PASS, with 28
checks passed and six not applicable (frozen, antenna, rebuilt, levels,
faults, record). It wrote runs/signoff.csv. signoff/pending has no row left.

A run of the same configuration on the routed block before ``make fix``
(variant ``base``) failed one item only: hold in the shift mode at FF, by
1.2 ps on one endpoint (scan_en into
``u_register_bridge.access_read_data[21]/SE``). Every other figure of that run
differs from the one below by less than 0.1%, apart from the hold slacks.

Changes since the first run
---------------------------

============================  =====================================================  ==========================
Miss in the first run         Cause and change                                       Now
============================  =====================================================  ==========================
IR drop 4.34% VDD, 4.19% VSS  M9 (0.4 ohm a square) carried the current 8 to 14 um   1.57% VDD, 1.89% VSS
                              from each feed point to the next M8 strap. The M8
                              and M9 straps in flow/pdn.tcl went from a 21.6 um
                              to a 4.32 um pitch. The feed points stay nine a
                              rail on the centre line, moved onto the new strap
                              centres.
Shift hold -109.2 ps on       The flow's SDC cut the hold of rst_n as the            rst_n meets hold
rst_n                         functional mode does. It now times it as the shift
                              mode does (constraints/flow.sdc).
Port skew 99.6 ps             The SRAM clock buffers hung about ten to a tree net    33.4 ps at SS, 0 of 543
                              after balancing. Each SRAM now has its own branch      over 50 ps
                              from the chosen stage's input, and port registers
                              more than 25 ps from the mean move to a nearby leaf
                              or get a buffer (flow/macro_clock.tcl,
                              flow/port_clock.tcl).
Clock-pin slew 160.6 ps (TT)  Wide leaf nets below the region tests' gates. Leaves   38.6 ps, 0 of 4,547 over
                              over 40 ps are split into 40 um groups and far         60 ps
                              drivers move to their loads (flow/clock_leaves.tcl).
Slew 182.3 ps (131 pins)      The SRAM buffers' long inputs, and data nets. The      worst 95.1 ps, 0 over
                              SRAM feeds have repeaters every 60 um, and data        100 ps
                              slew is repaired to 75 ps at placement.
Setup -1.6 ps (SS)            Setup is repaired with 20 ps to spare.                 +28.7 ps
============================  =====================================================  ==========================

The grid was chosen from trial analyses of the first routed block with its
workload power, in an OpenROAD session of its own with the kit's layer
resistances, the old grid removed and each candidate built in its place:

========================================  =========  =========
M8 and M9 straps (width, pitch)           VDD        VSS
========================================  =========  =========
1.6 um at 21.6 um (first run)             4.34%      4.19% (1)
1.6 um at 5.4 um                          1.67%      1.70%
2.0 um at 5.4 um                          1.62%      1.57%
1.6 um at 4.32 um (taken)                 1.54%      1.63%
========================================  =========  =========

(1) the first sign-off run's figure, not a trial.

The taken grid keeps the 1.6 um straps that routed clean in the first run.
The sign-off figures above are higher than the trial, since the block draws
42.6 mW now against 41.0 mW. The worst VDD drop sits at row ends beside the
macros (222.2, 61.3), where short rows are fed along their rails only.

The first tree of this run left two SRAM feeds of about 115 um without a
repeater, because the repeater count was divided in integers (143 ps at
global route). That was fixed (commit 8ccc64a) and the tree and global route
were run again before detailed routing.

Timing
------

Every figure is signoff's, from its own extraction and each mode's
constraints. No endpoint misses, so every TNS is 0.

=====  ======  ==============  =============  ==========================
Mode   Corner  Setup WNS (ps)  Hold WNS (ps)  Hold WNS before fix (ps)
=====  ======  ==============  =============  ==========================
func   SS      +28.7           +23.6          +6.8
func   TT      +177.3          +10.5          +1.6
func   FF      +255.3          +2.5           +1.5
shift  SS      +715.4          +23.6          +6.8
shift  TT      +805.6          +10.5          +0.2
shift  FF      +855.1          +2.5           -1.2
=====  ======  ==============  =============  ==========================

``make fix`` swapped 47 buffers and inverters to the next slower flavour,
one at a time on the worst endpoint under 10 ps, where the cell's setup
slack was at least 30 ps. Its own session read the flow's extraction:

::

    hold fix before fast: setup 255.8 ps, hold -0.3 ps
    hold fix after fast: setup 255.8 ps, hold 2.5 ps
    hold fix: 47 cells swapped, 0 hold endpoints still below 0 ps

The last endpoint under 10 ps (scan_en into the register bridge) had no
cell left whose setup slack allowed a swap, so fast-corner hold stays thin.

Clocks
------

==========================  =====================================================
Item                        Result
==========================  =====================================================
port skew, clk              33.4 ps SS, 28.4 ps TT, 24.9 ps FF (limit 50), worst
                            u_bank_15.data[15]
port skew, hclk             5.3 ps SS (limit 100)
clock-pin slew (TT)         38.6 ps (limit 60)
clock latency (SS)          337.9 ps mean of the clk registers
clock skew                  154.1 ps (signoff's figure)
==========================  =====================================================

``make clock-report CLOCK_SIGNOFF=build/signoff/binner`` on the same
parasitics:

======  ===============================  ========  ===========================  ===========================
Corner  clk insertion min / mean / max   Spread    SRAM clock min / mean / max  Latest SRAM ahead of mean
======  ===============================  ========  ===========================  ===========================
slow    311.5 / 362.6 / 475.3 ps         163.8 ps  197.9 / 275.8 / 325.3 ps     37.3 ps
fast    180.3 / 214.0 / 275.1 ps         94.8 ps   121.1 / 165.0 / 198.4 ps     15.7 ps
======  ===============================  ========  ===========================  ===========================

SRAM inputs hold with 6.6 ps to spare at FF at 10 ps of uncertainty (22.4 ps
in the first run) and meet setup with 36.0 ps at SS. hclk has 94.8 ps of mean
insertion at SS with 30.0 ps of spread. The spread of all clk registers is
still 164 ps; only the port registers are held near the mean. The trunk
along the strip that the plan names was not built.

Layout, power and IR drop
-------------------------

=====================  ==================================================================
Item                   Result
=====================  ==================================================================
placement, grid        PASS, 41,311 cells, 5,345.0 um2 of cells, utilisation 55.7%
routing                PASS, 238,153 um of signal wire, no router marker, M2 to M7
drc                    PASS on 65 of 324 windows; 58,029 markers in 20 rules that stock
                       blocks break too were not judged (31,974 in the first run; which
                       rules grew was not examined)
lvs                    PASS, metal and vias traced to the cells' pins (no LVS deck for
                       the kit); the SRAMs are black boxes from their LEF
power                  42.6 mW on the workload (21.5 mW macros, 7.1 mW clock, 5.2 mW
                       flops, 8.8 mW logic, 2.9 mW leakage), an estimate since the
                       SRAM power is the specification's figure
ir                     PASS, 1.57% (11.0 mV) on VDD and 1.89% (13.2 mV) on VSS
=====================  ==================================================================

Function and logic
------------------

lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure
and crossings passed, as in the first run. The workload accepts 0.903
primitives and sends 0.946 beats a cycle, and the worst rescan latency is 7
cycles (8 after a stall).

Own checks
----------

==========================  ==============================================  ======
Check                       Result                                          Limit
==========================  ==============================================  ======
scan shift (final netlist)  8 chains, 4,545 flops, a pattern through each   PASS
hold buffers                3,515 cells, 256.2 um2, 4.79% of cell area      8%
SLVT share                  4,148 of 41,311 cells, 10.04%                   32%
clock report                macro lead, macro input setup and hold          PASS
==========================  ==============================================  ======

What the ECO revision needs
---------------------------

``make eco-headroom`` on this block with the run's parasitics:

::

    slow hold: 23.6 ps at 5 ps uncertainty, 18.6 ps at 10 ps, 0 endpoints below zero at 10 ps
    slow slew: 208 pins over 75 ps
    fast hold: 2.5 ps at 5 ps uncertainty, -2.5 ps at 10 ps, 2 endpoints below zero at 10 ps
    fast slew: 18 pins over 75 ps
    room: 10019.7 um2 of filler in a core of 27538.3 um2, 55.7% used by cells and macros

At 10 ps of hold uncertainty two endpoints miss by 2.5 ps at FF, and 208
pins are over 75 ps at SS (801 in the first run), well within the about
1,240 cells that the revision may change. The filler is the room for its
buffers.

Not run or not checked
----------------------

DRC ran on 65 of 324 windows. A second routing of the block from the earlier
tree, started as a fallback, was stopped before it finished and was not
used. ``make repair`` was not run again and sign-off does not read it.
