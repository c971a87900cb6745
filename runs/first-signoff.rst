First sign-off pass
===================

``signoff run signoff/jaufen_ldpc.toml`` on the routed database and GDS of the
routing record (netlist of commit f86e52b; rtl/ at ec93707 differs from it only
by the admission mask's coding, which the rtl check compares as logic), run as
four groups side by side (``--only timing``, ``layout``, ``decks``, ``logic``),
each with its own ``--out``. The function group (bench, coverage, mutants,
faults) ran on commits ec93707 and fee516a. gatesim did not run in this
session. The project's own checks ran on the same database and GDS.

Verdicts, in the tool's own lines where they failed:

.. code-block:: text

   PASS  corners      12 of 12 items passed
   FAIL  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.071505 ns (at least 0),
         g_group[7].write_edge[3]$_DFF_PN0_/Q to g_lane[28].lane_unit.posterior_new[0]$_DFFE_PN0P_/D;
         4 of 19273 endpoints miss, by 0.2115 ns in all
   PASS  clocks       16 of 16 items passed
   FAIL  electrical   7 of 19 items passed
         fail slew/func/slow_1p08V_125C: 62 pins over; worst u_message_lo_1.macro/A_DIN[27]
         2.125 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 77 pins over; worst place22219/X 429.9 fF (at most 300)
   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 64 of 56695 loaded nets have no or partial parasitics
         (unrouted or open?): net33496, input_net_scan_in[9], ...
   PASS  sdc, constrained, exceptions
   PASS  placement, grid, macros, routing (no router marker, open or short)
   FAIL  antenna      5 nets break an antenna rule: ... input_net_scan_in[14] on Metal4 ...
         (ratio 806.65, at most 200.00)
   ERROR power, ir    the parasitics do not fit the layout (instance input_scan_in\[0\]:A not found)
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2019 s
   PASS  size, structure, equiv, crossings, rtl

Timing figures: setup slack -0.072 ns at the slow corner and +2.31 ns at the
typical one, hold slack +0.029 ns (fast), +0.104 ns (slow); clock skew
0.505 ns; clock-pin slew 92 ps at the typical corner; port skew 0.183 ns.

The rtl check first failed on ``sync/hresetn``: design.json called
``hresetn`` synchronous, while it resets the AHB flops asynchronously and is
released on an hclk edge. design.json now says ``"sync": false`` and the check
passes.

Own checks on build/flow/final.odb and final.gds, all passed:
``make scan-shift`` (16 chains), ``make four-state-netlist`` (no unknown
control output after either reset), ``make check-layout`` (L core 4,332,275.5
um2, utilization 56.8% after the tree and repair, no TopMetal2 shape, the
withdrawn macro nowhere in build/flow, SRAM clock pins 1.17 to 1.41 ns ahead
of the registers' mean at the slow corner with extracted parasitics, clk
register skew 0.497 ns). No SDC sets a clock-path transition limit, so no
clock slew is checked beyond sign-off's clocks check.

By class:

* setup: 4 endpoints, the lane control copy of group 7 to lane 28. The ECO
  stage should repair with sign-off's own parasitics (read_spef of
  parasitics/slow_1p08V_125C.spef), as the ECO notes of ``signoff help closing``
  describe.
* hold: none.
* slew and capacitance: the message write data. One register drives the same
  bit of bank 0 and bank 1, on either side of a channel. The next RTL change is
  one write data register a bank, at its macro.
* parasitics, power, IR: the scan port buffers that the scan stage inserts are
  named ``input_scan_in[N]`` and their nets ``input_net_scan_in[N]``. Their
  brackets do not survive the SPEF round trip, so 64 nets carry no parasitics
  and the power run stops. The scan stage must name them without brackets.
* antennas: 5 nets, among them the scan port nets again.
* DRC: the kit's KLayout deck passed (``PASS  drc  3 of 3 items passed, 2019 s``), on the GDS streamed before the rename, which changed no shape. Its notes say that metal density was not checked and that the kit's SRAMs are black boxes.
* gatesim, faults in a whole run, record: not run in this pass.

Views: ``make views`` wrote the LEF, Liberty and SPEF at the slow, typical and
fast corners, the netlist and both SDC files in about a minute a corner. The
first LEF blocked the whole bounding rectangle on every layer up to
TopMetal2, so the abstract now keeps the obstructions to the L, leaves the
notch and TopMetal2 free and carries the outline as an OVERLAP polygon. It
reads back into OpenROAD as a 2,516.16 x 2,336.04 um macro.

Scan port names: an ECO on the final database (flow/eco_names.tcl, commit
f554020) renamed the 48 scan port buffers and nets without brackets, and the
GDS was streamed again. ``--only timing`` and ``--only layout`` then gave:

.. code-block:: text

   PASS  parasitics   (3 corners)
   OPEN  slack        35 of 36 items passed   (unchanged, -0.071505 ns)
   PASS  power        power_mw=112.62 (internal 89.9, switching 22.7, clock 37.7, macros 30.1)
   PASS  ir           ir_drop_pct=0.116, ir_drop_mv=1.397
   OPEN  antenna      5 nets, worst input_net_scan_in_14 at 806.65 against 200

The IR figure has every TopMetal1 strap as a feed point, the tool's default,
which shows little. The chip's TopMetal2 crossings (doc/integration.rst) are
the next power sources to give it. LVS ran on the GDS before the rename, which
moved no shape.
