Biratnagar-BIN design review
============================

The plan of the block was reviewed by reading it against the requirements
and working concrete cases through it. The data flow was followed cycle by
cycle, the budgets were recomputed across boundaries and corners, the
floorplan was checked against the macro and cell areas, and the clock, reset
and test plans were tried on their corner cases. Only faults that could be
shown with a failing case were kept. Each one was fixed in "Biratnagar-BIN
specification" and, where it shows at the ports, in "Biratnagar-BIN
interface". Findings R1 to R12 came from the first reading, R13 to R17
from a second reading of the plan, and R18 and R19 from a reading of the
released design.

Each row gives the case that fails without the fix, its severity, the fix or
the reason for none, and the run that covers it. High means that a stated
target or port rule is missed, medium that it is missed only in a corner or by
a small margin. A testbench run is written as bench and its ``+test``
plusarg (bench ``workload``), a check of the project as its make target, and
a synthesis, layout or sign-off run as its run record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With registered SRAM inputs, a capture in the bank's pin channel, a
       select at the centre, and a fine test of two stages, the beat reaches
       the port 8 edges after the grant. That is already the bound, and a
       fine test of 8 tiles per cycle or a register in front of the queue
       makes it 9.
     - high
     - The channel capture is removed. The bank's read data is captured at
       the centre and addresses the setup store from there, and the output
       register is the head of the output queue. The count is 7 edges.
     - bench ``workload`` and ``stall``, which read LATENCY_MAX against 8
   * - R2
     - An output queue of 8 entries with a credit loop of 9 to 10 cycles
       limits the rescan to 0.80 to 0.89 entry per cycle with rs_ready always
       high, and below 0.8 once bank conflicts are added.
     - high
     - The queue holds 12 entries. The rescan holds 9 credits, which match
       the credit loop of 9 cycles derived in the specification.
     - bench ``workload``: the rescan rate with rs_ready high, held to at
       least 0.8 (0.946 in the fourth run, runs/signoff.csv)
   * - R3
     - With FINE_TILES_PER_CYCLE = 8 the rescan takes at most 0.5 entry per
       cycle. With one region per primitive the double buffer ties the
       primitive rate to the rescan, so 0.8 primitive per cycle cannot hold.
     - high
     - 16 is built. Both values are synthesised and their cell counts
       recorded. If 16 is far from the size estimate, the estimate is
       corrected and the parameter is kept.
     - run record runs/trial_synthesis.rst (26,829 and 27,346 cells)
   * - R4
     - The last primitive of a pass carries end_of_pass and is culled. It
       writes nothing, so its buffer either closes empty with no beat or does
       not close, and the rasterizer never sees the end of the pass.
     - high
     - A culled end_of_pass still closes the open buffer. The last beat of
       every closed buffer carries end_of_buffer, and a closed buffer with no
       entries sends one marker beat with a zero tile mask.
     - bench ``directed``: streams with a culled end_of_pass, an empty pass,
       and end_of_pass on the 256th primitive
   * - R5
     - A synchronous reset does not reach registers behind a clock gate that
       is enabled only on access or on valid. A stale valid in the region
       test then appends a primitive to a buffer that the reset emptied.
     - high
     - The enable of every clock gate includes its domain's reset.
     - bench ``core_reset`` (reset in mid-traffic) and ``make four-state``
   * - R6
     - With hresetn taken through a two-flop synchroniser, the AHB slave
       misses the address phases of the first two hclk cycles after release
       while it shows hreadyout high and OKAY. A write is lost and a read
       returns zero.
     - high
     - The AHB slave uses hresetn directly as a synchronous reset, since the
       AHB system releases it on an hclk edge. It reaches clk only through a
       synchroniser.
     - bench ``ahb_reset``: a write and a read in the first address phases
       after hresetn
   * - R7
     - If scan_en is held constant in both modes, the change from shift to
       capture is never timed across the strip, and sign-off rejects an
       enable that has one value in every mode.
     - high
     - Mode shift holds scan_mode at 1 and times scan_en as an input. Mode
       func holds both at 0.
     - ``make scan-shift`` on the final netlist, and the timing of mode
       shift at SS, TT and FF in run record runs/signoff_fourth_pass.rst
       (setup and hold met, with scan_en timed as an input)
   * - R8
     - rst_n falls just after a clk edge while gs_valid is high. The
       registered gs_ready stays high for one more edge and a primitive is
       accepted into a buffer that is being cleared. A core reset during an
       acknowledged register read also clears the held read data before the
       master has sampled it.
     - medium
     - The ports are closed before the logic behind them is reset (see R14).
       The register bridge resets its toggles and busy state only, never the
       held address and data.
     - bench ``core_reset``: reset in mid-traffic with a read in progress
   * - R9
     - 52% utilisation of about 16,300 um2 gives a core of 376 x 84 um. 22
       macros (234 um) with eleven channels of 12 um need 366 um, so the
       macro row fits only barely and fails if the cell count comes out
       lower.
     - high
     - Pin channels are about 8 um wide. The outline is computed from trial
       synthesis, and if the row does not fit, the floorplan is redrawn
       rather than the utilisation changed.
     - ``make check-floorplan`` and run record runs/trial_place.rst
   * - R10
     - The ECO may change 3% of the cells (about 1,500). 10 ps of hold
       uncertainty on about 1,100 SRAM inputs and the scan hops, and 75 ps
       slew on the long broadcast and read-return buses, need 1,900 to 3,000
       changes.
     - high
     - The base is built for the ECO. The macros' early clock is sized for
       10 ps of hold uncertainty, the long buses are buffered for 75 ps, hold
       repair keeps a margin within the 8% hold-buffer budget, and room is
       left for ECO buffers near the critical logic.
     - run record runs/arbitration.rst (release 1.3): SIGNOFF PASS, 421
       cells changed (213 added, 195 resized, 13 moved), 1.03% against
       3%, hold +1.8 ps at FF at 10 ps, worst slew 73.3 ps at SS against
       75, hold buffers 3.86% against 10% (runs/eco_compare_1_3.rst).
       Earlier: runs/release.rst (release 1.0), runs/eco.rst and
       runs/eco_compare.rst.
   * - R11
     - A stage budget of 840 ps assumes 50 ps clock-to-q and no clock
       derate. With the scan flop at SS (about 100 ps) and 5% of a 300 ps
       tree at both ends the budget is about 760 ps, and a broadcast stage
       with four full-adder levels needs up to 740 ps.
     - medium
     - The stage budget is 760 ps, and the broadcast stage holds at most two
       carry-save levels.
     - run records runs/trial_place.rst and runs/place_timing_fix.rst (WNS
       +36.6 ps), and runs/signoff_fourth_pass.rst (setup +17.0 ps at SS)
   * - R12
     - With one arbiter per bank, the one-cycle stall path runs from bank 0
       to the centre and back out to bank 15, about 362 um, which takes 680
       to 900 ps derated against 867 ps.
     - medium
     - Arbitration and the stall decision are made in bank_arbiter at the
       centre from registered touched-region bits, and the grants are
       registered into the bank ports. The path crosses half the strip.
     - run record runs/place_timing_fix.rst (stall path +158.0 ps)
   * - R13
     - A workload sorted by region (256 primitives per pass with one region
       each, 16 per region, in region order) makes the append and the rescan
       walk the banks in the same order. Both sit on one bank, alternate, and
       run at about 0.55 per cycle.
     - high
     - The order of regions within a buffer is free. At each change of list
       the rescan picks a non-empty region that the append stage is not
       writing, preferring one more than three banks away from it.
     - bench ``sorted``: both rates at least 0.8
   * - R14
     - An asynchronous assertion of rst_n cleared the reset synchroniser at
       once, so gs_ready and rs_valid could change inside the setup window
       of the neighbours' flops.
     - high
     - Assertion is synchronised as well as release. The ports are closed
       from clk flops, and the logic behind them is reset one cycle later.
     - bench ``core_reset``, and the check in every run that gs_ready and
       rs_valid change only at clk edges
   * - R15
     - A software flush closed whichever buffer was open at that moment. If
       that buffer was already closed and waiting to swap, primitives
       accepted before the flush landed in the next buffer with nothing to
       close it.
     - high
     - A flush covers every primitive accepted before it. It travels through
       the input pipeline as a marker behind them and waits for a pending
       swap before it closes the open buffer.
     - bench ``flush``: flushes while a buffer waits to swap, with gs_valid
       held, and while primitives flow
   * - R16
     - After a long rasterizer stall a 12-entry queue is full and every
       credit is in use. Each later read then waits behind two beats and
       reaches the port 9 cycles after its grant (13 with 16 entries),
       against the bound of 8.
     - high
     - At most 9 reads, counted from when they are requested, may wait for
       their beats to be taken, whatever the queue depth. The latency is
       measured in hardware and kept in LATENCY_MAX.
     - bench ``stall``: LATENCY_MAX after rs_ready held low until both
       buffers close, and after short stalls
   * - R17
     - Resetting a toggle of the register crossing in one domain can look
       like a finished access or a new request to the other domain. The
       results are a stale OKAY read, a lost write, or a flush written twice.
     - medium
     - Each reset is stretched so that the other domain sees a pulse of any
       length. In each receiving domain the synchronised toggle is delayed
       two cycles more than the synchronised reset of the other side, and
       the access in progress ends with an ERROR response.
     - bench ``ahb_reset`` (hresetn during a read, a write and a flush write)
       and ``core_reset`` (a read cut by a core reset)
   * - R18
     - With a toggle for each bank, the rescan wins a conflict on every bank
       whose toggle is set. A primitive that touches all 16 regions meets the
       rescan's read of a new bank in each cycle and loses every time, so
       gs_ready stays low for up to 16 cycles while the rescan reads a buffer
       of one-entry regions.
     - high
     - One toggle decides every conflict, whichever bank it falls on, and
       flips in every cycle with a conflict. The rescan reads one bank at a
       time, so a cycle holds at most one conflict.
     - bench ``arbitration``: whole-window primitives back to back while the
       rescan reads 16 one-entry regions, gs_ready low for at most 3 cycles
   * - R19
     - The shift mode cut hold between the clk and hclk registers with the
       reason that the clocks share no edge, but in shift both run from one
       tester edge. A capture that pulses both would load the crossing's clk
       flops that hclk registers feed with the value launched in the same
       pulse, which zero-skew ATPG does not predict.
     - medium
     - Capture pulses clk and hclk in separate cycles, as the integration
       notes state in section Test, and the shift mode's cut gives that
       reason. Shift cycles select the scan inputs and no chain mixes the
       clocks.
     - ``signoff`` timing in mode shift, with each exception's reason in
       constraints/shift.sdc
