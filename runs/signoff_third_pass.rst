Third full sign-off run
=======================

``signoff run signoff/binner.toml --record`` ran every check in both modes
(func and shift) at SS, TT and FF on variant ``base_fix``: netlist of commit
b75787d, routed database of commit c284d23 (the block of
runs/signoff_second_pass.rst), fixed by ``make fix`` at commit 16fdf65. The
verdict was SIGNOFF PASS, with 28 checks passed and six not applicable
(frozen, antenna, rebuilt, levels, faults, record). It wrote
runs/signoff.csv. signoff/pending has no row.

What changed
------------

Only the fix stage. Besides slowing buffers on hold-missing paths, it now
takes an SRAM's own clock buffers to a faster flavour and then the launching
register to a slower one, and speeds the driver of any pin over 90 ps of
slew (flow/hold_fix.tcl). Its own session, on the flow's extraction::

    hold fix before slow: setup 28.7 ps, hold 7.5 ps
    hold fix before fast: setup 255.8 ps, hold -0.3 ps
    hold fix after slow: setup 16.4 ps, hold 23.6 ps
    hold fix after fast: setup 255.8 ps, hold 6.2 ps
    hold fix: 54 cells swapped, 0 hold endpoints still below 0 ps, 0 pins over 90 ps

35 of the 54 swaps are launching registers (SDFHx1 LVT to RVT), and four
are drivers of slow pins; no SRAM clock buffer was swapped. The flow's own
timing reads setup 16.4 ps at SS after the swaps, where sign-off reads
+28.7 ps; which path the flow reads at 16.4 ps was not examined. No wire
moved, so routing, DRC, LVS, IR drop and the clock tree are those of the
second run.

Timing
------

Every figure is signoff's, from its own extraction. Every TNS is 0.

=====  ======  ==============  =============  ===================
Mode   Corner  Setup WNS (ps)  Hold WNS (ps)  Hold, second run
=====  ======  ==============  =============  ===================
func   SS      +28.7           +23.6          +23.6
func   TT      +177.3          +11.8          +10.5
func   FF      +255.3          +7.3           +2.5
shift  SS      +715.4          +23.6          +23.6
shift  TT      +805.6          +11.3          +10.5
shift  FF      +855.1          +5.4           +2.5
=====  ======  ==============  =============  ===================

Worst data slew 89.6 ps at SS (_46799_/C; 95.1 ps in the second run), no
pin over 100 ps. Clock figures are those of the second run: port skew
33.4 ps SS, 28.4 TT, 24.9 FF (clk) and 5.3 ps (hclk), clock-pin slew 38.6 ps
at TT, clk latency 337.9 ps (mean, SS), clock skew 154.1 ps.

``make clock-report CLOCK_SIGNOFF=build/signoff/binner``: clk insertion
311.5 / 362.6 / 475.3 ps at SS (spread 163.8) and 180.3 / 214.0 / 275.1 ps at
FF (spread 94.8); SRAM input hold at 10 ps of uncertainty +6.6 ps (FF) and
setup +36.0 ps (SS), PASS.

Layout, power and own checks
----------------------------

=====================  ==================================================================
Item                   Result
=====================  ==================================================================
placement, grid        PASS, 41,311 cells, 5,345.0 um2 of cells, utilisation 55.7%
routing                PASS, 238,153 um of signal wire, M2 to M7
drc                    PASS on 65 of 324 windows; 58,029 markers in 20 rules that stock
                       blocks break too were not judged
lvs                    PASS (metal and vias traced to the cells' pins)
power                  42.6 mW on the workload (21.5 mW macros, 7.1 mW clock)
ir                     PASS, 1.89% (13.2 mV) on the worse rail
scan shift             PASS, 8 chains, 4,545 flops, on the final netlist
hold buffers           3,515 cells, 4.79% of cell area (limit 8%)
SLVT share             4,152 of 41,311 cells, 10.05% (limit 32%)
=====================  ==================================================================

The unjudged DRC markers were counted by rule against the first run's: the
rise from 31,974 to 58,029 is almost all V7.M8.AUX.2 (8,785 to 34,224), with
M9.S.8 (15 to 137) and M8.S.8 (4 to 35), the rules of the M8 and M9 straps,
which went from a 21.6 um to a 4.32 um pitch in the second run. The other
rules changed by a few percent.

What the ECO revision needs
---------------------------

``make eco-headroom`` with the run's parasitics (functional mode)::

    slow hold: 23.6 ps at 5 ps uncertainty, 18.6 ps at 10 ps, 0 endpoints below zero at 10 ps
    slow slew: 206 pins over 75 ps
    fast hold: 7.3 ps at 5 ps uncertainty, 2.3 ps at 10 ps, 0 endpoints below zero at 10 ps
    fast slew: 18 pins over 75 ps
    room: 10019.7 um2 of filler in a core of 27538.3 um2, 55.7% used by cells and macros

At 10 ps of hold uncertainty no functional endpoint misses now (two missed
by 2.5 ps in the second run). 206 pins at SS are over the revision's 75 ps.

``make eco-headroom`` was later extended to both modes and run again on the same
database and parasitics (their archived copies); the functional
lines repeat the figures above, and the shift mode's hold lines are::

    shift slow hold: 23.6 ps at 5 ps uncertainty, 18.6 ps at 10 ps, 0 endpoints below zero at 10 ps
    shift fast hold: 5.4 ps at 5 ps uncertainty, 0.4 ps at 10 ps, 0 endpoints below zero at 10 ps

So no endpoint of either mode misses at 10 ps; the shift mode at FF has
0.4 ps to spare.

Not run or not checked
----------------------

DRC ran on 65 of 324 windows. The trunk of runs/clock_tree.rst was not
taken to a full sign-off run.
