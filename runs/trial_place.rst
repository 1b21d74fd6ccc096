Trial placement
===============

The trial netlist of commit f5d2a4a was placed with the flow of commit
48a951e (``make place``, 8 threads) on a core of 343.548 x 76.140 um
(4.51:1, 52.1% at the start). The macro row needs 335.9 um of the core with
channels of 8.1 um and gaps of 1.08 um between pairs, which leaves about
4.9 um at each end. Scan flops were swapped in after the floorplan (4,178
flops) and eight chains stitched after global placement: chains 0 to 6 hold
583, 583, 583, 583, 583, 583 and 577 clk flops, chain 7 holds 103 hclk flops.

.. image:: trial_place.png
   :width: 100%

Timing at the slow corner, ideal clocks, 5% derates, 30 ps setup
uncertainty, before timing repair::

    tns max -9621.6
    worst slack max -112.9
    worst slack min -13.1

The misses are logic depth, not wire. The worst path has 26 levels and
1,059 ps of arrival::

    Startpoint: u_setup_input.offset_carry[1]$_DFF_P_
    Endpoint: u_region_test_13.first_reject[0]$_DFF_P_
        1053.2 v place13532/Y (BUFx6f_ASAP7_75t_L)
        1059.0 v u_region_test_13.first_reject[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
        -112.9   slack (VIOLATED)

==============================================================  =======  ======
Path                                                            Slack    Levels
==============================================================  =======  ======
u_setup_input.offset_carry -> u_region_test_13.first_reject     -112.9   26
u_setup_input.offset_sum -> u_region_test_14.first_reject       -96.8    30
u_fine_test.tested_base -> u_output_queue.slot[8].data          -67.3    27
u_fine_test.captured_region -> u_fine_test.tested_base          -46.3    27
u_region_test_1.touched -> u_rescan_engine.next_onehot          -40.8    30
u_bank_arbiter.close_pending -> u_bank_14.address (stall path)  +225     17
u_region_test_1.touched -> arbiter -> u_bank_14 (stall path)    +191     19
==============================================================  =======  ======

Diagnosis. The region test's first stage adds the carry-save pair from the
broadcast stage and up to four shifted coefficient terms (six operands, three
carry-save levels) and then resolves the sign, after the broadcast wire. That
breaks the limit of two carry-save levels in the broadcast stage (finding R11
of the design review). The fine test's last stage has three-operand sums per
tile, and the region pick of the rescan reads the append stage's touched bits
through a three-way priority choice in the same cycle. The stall path from
the centre to the banks (finding R12) meets with 191 ps to spare.

Fix that followed. The shared edge term is completed before the broadcast
register so that each region needs one carry-save level, the fine test's
work is rebalanced so that each tile needs a two-operand sign, and the region
pick uses a registered copy of the append regions. The result is in the next
placement record.

After placement the design has 32,083 cells (6,528 placement buffers),
4,301 um2 of cells, 54.0% utilisation and 9.9% SLVT cells. The placer put the
logic near the centre of the strip and left both ends nearly empty, so wires
are short. Its routing estimate shows 0.44% of tiles overflowed, before
global routing. Hold was not repaired at this stage.
