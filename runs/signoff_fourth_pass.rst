Fourth full sign-off run: the trunk along the strip
===================================================

``signoff run signoff/binner.toml --record`` ran every check in both modes
(func and shift) at SS, TT and FF on variant ``base_fix``, built at commit
7cc7d59 with the clock trunk along the strip (commit 9d366e5) and the slew
step at the end of global route (commit 5385c5b): netlist of commit b75787d
(RTL freeze), the trunk's placed and clock-tree databases, global route and
detailed route run again, then ``make final`` and ``make fix``. The verdict
was SIGNOFF PASS, with 28 checks passed and six not applicable (frozen,
antenna, rebuilt, levels, faults, record). It wrote runs/signoff.csv.
signoff/pending has no row on a check of ``signoff``; it has one own row,
for the clock report's SRAM hold at 10 ps (below). How the global and detailed routes went is in
runs/clock_tree.rst, section "The trunk with a slew step at global route".

The fix stage
-------------

Its own session, on the flow's extraction::

    hold fix before slow: setup 17.0 ps, hold 19.3 ps
    hold fix before fast: setup 250.4 ps, hold -8.7 ps
    hold fix after slow: setup 17.0 ps, hold 19.3 ps
    hold fix after fast: setup 250.4 ps, hold 2.5 ps
    hold fix: 55 cells swapped, 0 hold endpoints still below 0 ps, 0 pins over 90 ps
    eco buffer: no pin over 90 ps, database unchanged

Of the 55 swaps, 35 are launching registers (SDFHx1 LVT to RVT), three are
the clock buffers of ``u_setup_store.u_sram_0_1`` (BUFx12 LVT to SLVT), five
are drivers of pins over 90 ps, and the rest are buffers on hold paths. The
misses before the swaps were on the inputs of ``u_setup_store.u_sram_0_1``,
as on the first trunk route. No wire moved, and the repeater step found no
pin over 90 ps.

Timing
------

Every figure is signoff's, from its own extraction. Every TNS is 0.

=====  ======  ==============  =============  =========================
Mode   Corner  Setup WNS (ps)  Hold WNS (ps)  Builder's tree, third run
=====  ======  ==============  =============  =========================
func   SS      +17.0           +20.4          +28.7 / +23.6
func   TT      +176.1          +12.8          +177.3 / +11.8
func   FF      +250.1          +2.5           +255.3 / +7.3
shift  SS      +719.3          +20.4          +715.4 / +23.6
shift  TT      +807.7          +12.8          +805.6 / +11.3
shift  FF      +856.3          +2.5           +855.1 / +5.4
=====  ======  ==============  =============  =========================

Worst data slew 90.0 ps at SS (``place13187/A``), no pin over 100 ps; the
scan-enable net that missed on the first trunk route is no longer the
worst. Port skew (clk) 28.5 ps SS, 26.3 TT, 24.9 FF, limit 50; hclk 5.3 ps.
Clock-pin slew 42.0 ps at TT (limit 60). clk latency 389.5 ps (mean, SS),
clock skew 136.0 ps, against 337.9 and 154.1 ps on the builder's tree.

``make clock-report CLOCK_SIGNOFF=build/signoff/binner`` (the run's own
extraction): clk insertion 387.0 / 415.5 / 530.1 ps at SS (spread 143.1,
builder's tree 163.8) and 223.9 / 247.3 / 325.3 ps at FF (spread 101.4,
builder's tree 94.8); hclk 69.9 / 94.1 / 99.9 ps at SS. The latest SRAM is
clocked 45.5 ps (SS) and 15.7 ps (FF) before the register mean. SRAM input
setup +69.2 ps (SS); SRAM input hold at 10 ps of uncertainty +61.6 ps at SS
and::

    FAIL fast macro input hold at 10 ps uncertainty: worst slack -2.5 ps

on the inputs of ``u_setup_store.u_sram_0_1``, whose clock feed hangs on
the west spine while the registers that write it hang on the centre tap.
The fix stage met hold at the base's 5 ps there only by swapping that
SRAM's clock buffers and the launching registers, which leaves 2.5 ps; the
specification's early SRAM clock is meant to cover 10 ps. This is the
project's own check, and its miss is the row in signoff/pending.

Layout, power and own checks
----------------------------

=====================  ==================================================================
Item                   Result
=====================  ==================================================================
placement, grid        PASS, 41,417 cells, 5,443.7 um2 of cells, utilisation 56.0%
routing                PASS, 237,151 um of signal wire, M2 to M7, no router marker
drc                    PASS on 65 of 324 windows; 57,812 markers in 20 rules that stock
                       blocks break too were not judged
lvs                    PASS (metal and vias traced to the cells' pins)
power                  44.9 mW on the workload (21.5 mW macros, 9.3 mW clock; the
                       builder's tree: 42.6 and 7.1 mW)
ir                     PASS, 1.83% (12.8 mV) on the worse rail
scan shift             PASS, 891 bits through 8 chains of 4,545 flops, on the final
                       netlist (``make scan-shift``)
hold buffers           2,932 cells, 3.93% of cell area (limit 8%, ``make hold-buffers``)
SLVT share             4,175 of 41,417 cells, 10.08% (limit 32%, ``make vt-share``)
=====================  ==================================================================

The clock tree costs 2.2 mW more than the builder's: the trunk, 74 copies
of clock gates and 438 balancing buffers.

What the ECO revision needs
---------------------------

``make eco-headroom`` with the run's parasitics, both modes::

    func slow hold: 20.4 ps at 5 ps uncertainty, 15.4 ps at 10 ps, 0 endpoints below zero at 10 ps
    func slow slew: 202 pins over 75 ps
    func fast hold: 2.5 ps at 5 ps uncertainty, -2.5 ps at 10 ps, 5 endpoints below zero at 10 ps
    func fast slew: 8 pins over 75 ps
    shift slow hold: 20.4 ps at 5 ps uncertainty, 15.4 ps at 10 ps, 0 endpoints below zero at 10 ps
    shift fast hold: 2.5 ps at 5 ps uncertainty, -2.5 ps at 10 ps, 5 endpoints below zero at 10 ps
    func slow room: 9920.9 um2 of filler in a core of 27538.3 um2, 56.0% used by cells and macros

So the revision starts with 5 hold misses at FF at 10 ps in each mode (the
builder's tree had none) and 202 pins over 75 ps at SS (206 there), with
9,921 um2 of filler for its buffers.

Not run or not checked
----------------------

DRC ran on 65 of 324 windows. ``make views`` ran on this block and wrote
every view; the views themselves were not read back.
The overflow after the global-route slew step's incremental route was not
measured (runs/clock_tree.rst).
