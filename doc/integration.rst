Jaufen-LDPC integration notes
=============================

These notes are for the chip team that places ``jaufen_ldpc``. The block is
one flat hard macro with its own power grid, clock trees and scan chains.

Outline and pins
----------------

The die is an L: the bounding rectangle less its northeast quarter, which the
privacy amplification engine occupies. The outline is recomputed from the
synthesized area until RTL freeze and written by the flow to
``build/flow/outline.txt`` (die and core polygons in um). The abstract carries
the L, so nothing of the block may be placed in the notch.

=========================  =============================================
pins                       edge
=========================  =============================================
``key_in_*``, ``syn_in_*``,  west
``rvl_out_*``, ``clk``,
``rst_n``
``key_out_*``              the notch's two inner edges
AHB-Lite, ``irq``, scan,   south
``scan_en``, ``test_mode``
=========================  =============================================

Signal pins are on Metal3 along vertical edges and on Metal2 along
horizontal edges. The block routes
signals on Metal2 to Metal5 only.

Power
-----

The block's grid has Metal1 rails, horizontal Metal5 straps, which also cross
the SRAMs' Metal4 supply pins, and vertical TopMetal1 straps. The TopMetal1
straps are the block's supply pins (``VDD`` and ``VSS``), 2.2 um wide, with a
pitch of 75.6 um between straps of one net. The block draws nothing on
TopMetal2, which belongs to the chip.

The chip connects the block from TopMetal2 straps that run horizontally over
it. We assume a TopMetal2 pitch of 151.2 um between straps of one net, twice
the block's TopMetal1 pitch, with the first ``VDD`` strap centred 37.8 um above
the die's south edge and each ``VSS`` strap half a pitch above a ``VDD`` one,
and a via array at every crossing of a TopMetal2 strap and a TopMetal1 strap of
the same net. Those crossings are listed, as sign-off's supply feed points, in
the sign-off configuration's power table (``signoff/power_sources.toml``,
written by ``scripts/power_sources.tcl`` from the final database; ``make
power-sources`` fails when the committed list is not what the database gives). The static IR drop figure of the
block is computed with those crossings as its only feed points, so it holds
only if the chip's grid is at least as dense. The drop in the chip's own grid
comes on top. The 3% limit a rail is shared between the two levels, so the
chip team must keep its own grid's drop at the block's feed points below what
the block's figure leaves of the 3%.

Clocks and resets
-----------------

=========  =======================================================
signal     requirement
=========  =======================================================
``clk``    115 MHz, driven from the chip's core clock tree
``hclk``   50 MHz AHB clock, asynchronous to ``clk``
``rst_n``  asynchronous assertion, at least 100 ns low
``hresetn`` asserted asynchronously, released on an hclk edge by the
           AHB system, at least one hclk period low
=========  =======================================================

``scan_en`` and ``test_mode`` must be held low in functional mode. In scan
shift both clocks run at 25 MHz, ``scan_en`` is high and ``test_mode`` is high.
Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``hclk``.

Timing at the pins
------------------

Port budgets count from the mean arrival of the block's clock at its
registers, so the chip's timing of a link must treat the block's clock pin
latency as the SDC gives it (``at_mean_arrival``). The budgets are those of
the specification: sifted key 3.5 ns, syndrome and revealed values 4.3 ns,
reveal requests 3.9 ns, corrected key 3.1 ns and AHB-Lite 10 ns, each way.
