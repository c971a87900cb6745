First placement
===============

``make place`` on the first full netlist (working tree after 1e6b1d1): global
placement, detailed placement, then timing at the slow corner with ideal
clocks (build/flow/reports/place_timing.txt):

.. code-block:: text

   setup_wns_ns -0.599
   setup_tns_ns -22.575
   setup_failing_endpoints 106
   hold_wns_ns -0.737
   hold_tns_ns -241.232
   hold_failing_endpoints 723

All ten worst setup paths start at the sequencer's lane control register
``control.window_sequencer.issue_q2[6]`` and end at ``posterior_new`` of
lanes 31 and 9, through a chain of buf_1 cells on a net with about a thousand
loads. The cause is in the RTL: one register feeds the same control to all 32
lanes. The fix is a copy of the lane control registers for each group of
lanes, kept apart in synthesis. The SRAM read paths had 0.35 ns to spare.

Hold misses are at the SRAM data inputs, as expected with every clock pin at
the same ideal arrival. The SRAM clock branch of the clock stage covers them.

A trial global route gave 5,032 overflow, 93% of it in the gcells along the
west edge of the posterior column, where the 256-bit read and write buses meet
the shifters. Detailed routing was not started. The next run adds soft
blockages at the channel mouths and the layer adjustments for IHP.

Against the 5% goal (WNS no worse than about -0.43 ns) this run misses by
0.17 ns. It is not judged further until the lane control copies are in.
