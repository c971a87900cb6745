Routed database and GDS
=======================

``make gds`` with the flow of commit e02746f on the netlist of commit f86e52b
continued from the routed database of the clock and routing record: extraction,
the ECO stage, the final database and the GDS. The ECO resized 14 instances,
inserted 32 buffers and 25 hold buffers and 56 antenna diodes, and the
reroute ended with no router marker. From build/flow/reports/stages.txt:

.. code-block:: text

   stage  setup_wns  setup_tns  hold_wns  overflow  router_drc  cells  cell_area_um2  run_time
   cts    -0.094     -2.642      0.031    -         -           56042  1089921        3:31
   grt     0.036      0.000      0.032    0         -           56601  1097792        10:16
   route  -0.939     -3.554     -0.150    -         0           56601  1097792        10:04
   eco    -          -          -         -         0           56714  1098763        12:15
   final   0.137      0.000      0.029    -         -           56714  1098763        1:49

Extracted timing of the final database in the flow (func SDC, OCV, both
corners loaded one at a time):

========  =========  =========  ========  ========
corner    setup WNS  setup TNS  hold WNS  hold TNS
========  =========  =========  ========  ========
slow      +0.14 ns   0          +0.11 ns  0
fast      +3.01 ns   0          +0.03 ns  0
========  =========  =========  ========  ========

The worst setup path is still the message read path, at the slow corner:

.. code-block:: text

   1.28    1.28   clock network delay (propagated)
   6.79    8.06 ^ u_message_hi_0.macro/A_DOUT[0] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   1.35    9.41 ^ _46938_/X (sg13g2_mux2_1)
   0.79   10.20 ^ place21652/X (sg13g2_buf_4)
          10.20 ^ message_read_q[64]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   2.26   10.95   clock network delay (propagated)
  -0.26   10.69   clock uncertainty
  -0.35   10.34   library setup time
           0.14   slack (MET)

The worst hold path is a scan shift path between two lane buffer entries at
the fast corner, +0.03 ns.

What the ECO did not mend: 44 slew, 44 capacitance and 3 fanout violations,
and 5 antenna nets (6 pins). Nearly all slew misses are on the message SRAMs'
A_DIN and A_ADDR pins, worst ``u_message_lo_1.macro/A_DIN[27]`` at 1.90 ns
against 0.60 ns. One write data register drives the same bit of both banks,
whose macros sit on either side of a channel, and the inserted buffers sit
far from the pins. The next fix is one write data register for each bank,
placed at its macro, and a slew margin on the repair before detailed routing.

The 32 scan port nets get no parasitics when the flow reads its SPEF: their
escaped bus names do not match (STA-1650), so the flow times them without
wire load. Sign-off extracts afresh and is not affected.

The GDS (build/flow/final.gds, 68.6 MiB) was written with the kit's layer map.
