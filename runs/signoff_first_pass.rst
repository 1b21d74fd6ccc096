First full sign-off run
=======================

``signoff run signoff/binner.toml --record`` ran every check in both modes
(func and shift) at SS, TT and FF on the routed block of variant ``base``:
netlist of commit b75787d, layout from ``make final`` with the flow of commit
199bb8e (rebuilt from the clock tree on, as runs/route_repair.rst describes),
sign-off configuration of commit d4e3e4a. It took 13 min 29 s at 14 threads and wrote
runs/signoff.csv. The verdict was SIGNOFF FAIL with 24 checks passed, four
failed (ir, slack, clocks, electrical) and six not applicable. Each failed
item now has a row in signoff/pending.

The repaired variant ``base_repair`` was not used, since it was worse
(runs/route_repair.rst).

Timing
------

Every figure is signoff's, from its own extraction and the constraints of
each mode. TNS is the sum over the failing endpoints.

=====  ======  ==============  ==============  ===============  ===============
Mode   Corner  Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)    Hold TNS (ps)
=====  ======  ==============  ==============  ===============  ===============
func   SS      -1.6            -1.6            +9.5             0
func   TT      +159.1          0               +8.5             0
func   FF      +244.7          0               +4.5             0
shift  SS      +733.7          0               -109.2           -187.7
shift  TT      +818.1          0               -79.5            -144.3
shift  FF      +864.5          0               -66.8            -129.1
=====  ======  ==============  ==============  ===============  ===============

::

    fail setup/func/SS: -0.001632 ns (at least 0), u_region_test_10.touched$_DFF_P_/QN to
      u_rescan_engine.request_region[1]$_SDFFCE_PP0P_/D; 1 of 10269 endpoints miss
    fail hold/shift/SS: -0.10917 ns (at least 0), rst_n to u_reset_sync.u_sync.stage1$_DFF_P_/D;
      3 of 14869 endpoints miss, by 0.1877 ns in all

The shift hold misses are rst_n into the reset synchroniser. The functional
mode cuts that hold, since rst_n is asynchronous there, and so does the
flow's SDC, so no stage has repaired it. The flow's SDC now times it
(runs/signoff_second_pass.rst).

Clocks and slew
---------------

=========================  =========================================================
Item                       Result
=========================  =========================================================
clock latency (SS)         336.5 ps mean of the clk registers, hclk 68.0 ps
clock skew                 159.7 ps (signoff's figure)
port skew                  99.6 ps at SS against 50, 60 of 543 port registers over
clock-pin slew (TT)        160.6 ps against 60, 130 of 4,547 pins over
data and clock slew        131 pins over 100 ps at SS, worst 182.3 ps
=========================  =========================================================

The project's clock report (``make clock-report CLOCK_SIGNOFF=build/signoff/binner``)
read the same extracted parasitics:

======  ===============================  ========  ===========================  ==========================
Corner  clk insertion min / mean / max   Spread    SRAM clock min / mean / max  Latest SRAM ahead of mean
======  ===============================  ========  ===========================  ==========================
slow    296.7 / 360.5 / 466.0 ps         169.3 ps  201.7 / 247.2 / 313.6 ps     46.8 ps
fast    167.8 / 211.9 / 288.0 ps         120.1 ps  117.9 / 153.5 / 201.8 ps     10.2 ps
======  ===============================  ========  ===========================  ==========================

hclk has 73.7 ps of insertion at the slow corner with 2.5 ps of spread. SRAM
inputs hold with 22.4 ps to spare at the fast corner at 10 ps of uncertainty,
and SRAM input setup with 76.2 ps at the slow corner. The clock tree record
gave 242.8 ps of mean insertion for the earlier, identical route from a
scratch session with its own extraction. That figure does not repeat with
signoff's parasitics, the cause was not found, and these figures replace it.

Layout, power and IR drop
-------------------------

=====================  ==================================================================
Item                   Result
=====================  ==================================================================
placement, grid        PASS, utilisation 55.7% (cells, taps and macros)
routing                PASS, 238,847 um of signal wire, no router marker, M2 to M7
drc                    PASS on 65 of 324 windows; 31,974 markers in 20 rules that stock
                       blocks break too were not judged
lvs                    PASS, metal and vias traced to the cells' pins (no LVS deck for
                       the kit); the SRAMs are black boxes from their LEF
power                  41.0 mW on the workload (21.5 mW macros, 5.3 mW clock, 5.2 mW
                       flops, 9.0 mW logic, 2.9 mW leakage), an estimate since the
                       SRAM power is the specification's figure
ir                     FAIL, 4.34% (30.4 mV) on VDD and 4.19% (29.3 mV) on VSS against 2%
=====================  ==================================================================

Function and logic
------------------

lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure
and crossings passed. The workload accepts 0.903 primitives and sends 0.946
beats a cycle, the sorted workload 1.000 and 0.988, and the worst rescan
latency is 7 cycles (8 after a stall). Equivalence was proved with scan_en
held at 0.

Own checks
----------

==========================  ==============================================  ======
Check                       Result                                          Limit
==========================  ==============================================  ======
scan shift (final netlist)  8 chains, 4,545 flops, a pattern through each   PASS
hold buffers                4,673 cells, 340.7 um2, 6.37% of cell area      8%
SLVT share                  4,327 of 41,981 cells, 10.31%                   32%
clock report                macro lead, macro input setup and hold          PASS
==========================  ==============================================  ======

The four-state simulation and the floorplan check (51.9% utilisation at the
start) run in CI.

What the ECO revision needs
---------------------------

``make eco-headroom`` read this block with the run's parasitics in the
functional mode:

::

    slow hold: 9.5 ps at 5 ps uncertainty, 4.5 ps at 10 ps, 0 endpoints below zero at 10 ps
    slow slew: 801 pins over 75 ps
    slow room: 10018.1 um2 of filler in a core of 27538.3 um2, 55.7% used by cells and macros
    fast hold: 4.5 ps at 5 ps uncertainty, -0.5 ps at 10 ps, 2 endpoints below zero at 10 ps
    fast slew: 166 pins over 75 ps
    fast room: 10018.1 um2 of filler in a core of 27538.3 um2, 55.7% used by cells and macros

At 10 ps of hold uncertainty only two endpoints miss, by 0.5 ps at FF, so the
10 ps hold margin of the repairs covers the revision's hold. Slew is the
larger task: 801 pins are over 75 ps at SS, against the about 1,260 cells
(3% of 41,981) that the revision may change, so the base must repair its
data nets to 75 ps (the repair stage does, with 287 buffers on the earlier
run). The 10,018 um2 of filler is the room for the
revision's buffers. The shift-mode hold of rst_n, the clock slew and the port
skew must be closed in the base, since the revision freezes the clock tree.
