Hand-off views and their agreement with the block
=================================================

The hand-off Liberty is written by ``write_timing_model`` from the database of
the second sign-off pass (RTL of commit 412e6f3, flow of commit b73ccec), with
the views script of the working tree after commit 864abb3. Until now the model
was timed with the functional SDC as it stands, whose ``set_driving_cell``
puts an sg13g2_buf_4 on every input. That buffer's delay went into every arc,
the clock's included, so the chip would have counted a driver twice. The
views script now reads a copy of the functional SDC without that line, so the
chip supplies its own drivers. The output load is kept as the SDC sets it,
because the model sets port loads aside and tabulates each output arc over
load. A slow Liberty written with ``set_load 0`` on every output was
identical, apart from its comment line.

The clock insertion arcs show the driver that was removed:

=======  ==================================  ==================================
corner   clk max_clock_tree_path, rise, old  clk max_clock_tree_path, rise, new
=======  ==================================  ==================================
slow     3.833 ns                            3.634 ns
typ      2.588 ns                            2.479 ns
fast     1.865 ns                            1.808 ns
=======  ==================================  ==================================

Agreement
---------

The commands were

.. code-block:: text

   FLOW_THREADS=4 make views THREADS=4
   FLOW_THREADS=4 make compare-views THREADS=4

``make compare-views`` runs scripts/compare_views.tcl once for each corner. It
loads the final database with that corner's hand-off SPEF and the model's copy
of the SDC, and times the flat block without derating or clock uncertainty,
since the model leaves both to the chip. For 17 input ports it derives the
setup and hold requirement at the port from each path's slack and compares
it with the Liberty's constraint arc. For 15 output ports it compares the
worst clock-to-output arrival at the SDC's 20 fF load with the Liberty table
read at the pin's capacitance plus that load, which is how the chip's timer
sees the port's net. It fails on a missing file, on a flat path without a
Liberty arc or a Liberty arc without a flat path, and on a difference over
10 ps.

The first run, on the second sign-off pass's database, gave:

========  ===============  ===========================  ===========  ====================================
corner    constraint arcs  worst constraint difference  output arcs  worst clock-to-output difference
========  ===============  ===========================  ===========  ====================================
slow      68               +0.01 ps                     30           -3.07 ps (``rvl_out_data[0]``, rise)
typ       68               +0.01 ps                     30           -3.12 ps (``rvl_out_data[0]``, rise)
fast      68               +0.01 ps                     30           -3.00 ps (``rvl_out_data[0]``, rise)
========  ===============  ===========================  ===========  ====================================

A negative difference means the Liberty is earlier than the block. The
constraint arcs agree to the Liberty's rounding, as they should, since the
model is made by the same timer from the same paths. What this part shows is
that every arc is there, with the right clock, edge and sign. The
clock-to-output arcs are up to 3 ps early on the long edge nets, because the
model times the wire to the pin without the external load. From
build/flow/reports/compare_views.slow.txt:

.. code-block:: text

   pin                clock timing_type    table              liberty      flat difference
   key_in_ready       clk   rising_edge    cell_rise          3.56080   3.56097 -0.00018
   rvl_out_data[0]    clk   rising_edge    cell_rise          3.44023   3.44330 -0.00307
   rvl_out_data[0]    clk   rising_edge    cell_fall          3.37304   3.37575 -0.00271

The check was seen to fail three ways, each on a damaged input that was then
restored: with the typical SPEF moved away (``no
build/flow/views/jaufen_ldpc.typ.spef``), with one hold arc of
``key_in_valid`` edited to ``hold_falling`` (``no Liberty arc for key_in_valid
clk hold_rising rise_constraint``), and with the ``rvl_out_data[0]`` rise table
raised by 20 ps (worst difference +16.9 ps, over the limit).

The committed LEF and Liberty in views/ were replaced by this run's, and
``signoff run signoff/jaufen_ldpc.toml --only rebuilt --out
build/signoff/rebuilt -j 4`` passed 4 of 4 items. Before the copy it failed
all four, with 791 differing Liberty entries at the slow corner.

Closing build
-------------

``make compare-views`` ran again on the closing build (flow stages of
commits fc50da8 and f12c0a5, views of commit a57b7a1, whose LEF and Liberty
are the committed ones) and passed at every corner:

.. code-block:: text

   compare-views slow: 98 arcs of 32 pins compared, 0 Liberty arcs to the other clock not compared
   compare-views slow: worst difference -0.0030 ns, irq hclk rising_edge cell_rise
   compare-views typ: 98 arcs of 32 pins compared, 0 Liberty arcs to the other clock not compared
   compare-views typ: worst difference -0.0030 ns, {hrdata[31]} hclk rising_edge cell_rise
   compare-views fast: 98 arcs of 32 pins compared, 0 Liberty arcs to the other clock not compared
   compare-views fast: worst difference -0.0027 ns, {hrdata[31]} hclk rising_edge cell_rise

========  ===============  ===========================  ===========  ====================================
corner    constraint arcs  worst constraint difference  output arcs  worst clock-to-output difference
========  ===============  ===========================  ===========  ====================================
slow      68               +0.01 ps                     30           -2.95 ps (``irq``, rise)
typ       68               +0.01 ps                     30           -2.97 ps (``hrdata[31]``, rise)
fast      68               -0.01 ps                     30           -2.73 ps (``hrdata[31]``, rise)
========  ===============  ===========================  ===========  ====================================

The pattern is that of the first run. The worst output arcs are now on
``hclk``, and ``rvl_out_data[0]``, the worst of the first run, is 2.49 ps
early at the slow corner. From build/flow/reports/compare_views.slow.txt:

.. code-block:: text

   pin                clock timing_type    table              liberty      flat difference
   rvl_out_data[0]    clk   rising_edge    cell_rise          3.47270   3.47518 -0.00249
   hrdata[31]         hclk  rising_edge    cell_rise          1.35708   1.35966 -0.00259
   irq                hclk  rising_edge    cell_rise          1.19414   1.19709 -0.00295

The rebalanced tree of the closing build shows in the clock insertion arcs,
which are not compared:

=======  =====================================  ========================================
corner   clk max_clock_tree_path, rise, first   clk max_clock_tree_path, rise, closing
=======  =====================================  ========================================
slow     3.634 ns                               2.813 ns
typ      2.479 ns                               1.780 ns
fast     1.808 ns                               1.238 ns
=======  =====================================  ========================================

The closing sign-off run (``make signoff RECORD=1`` at a57b7a1) wrote the
views again before its checks, and its ``rebuilt`` check passed 4 of 4 items
against the committed LEF and Liberty.

Abstract
--------

The TopMetal1 obstruction used to cover the whole L, supply straps included,
so a chip-level TopVia2 on a strap would have landed on an obstruction. It now
leaves each strap open with a TopMetal1 spacing (1.64 um) around it, in 200
rectangles, and the 66 strap shapes remain pins. Metal1 to Metal5 keep the two
L rectangles, and nothing is drawn on TopMetal2.

Not compared
------------

* The clock insertion arcs (``min_clock_tree_path`` and ``max_clock_tree_path``)
  and the output transition tables.
* Ports outside the sample, in particular ``rst_n``, ``hresetn``, ``scan_en``
  and ``test_mode``, whose paths carry exceptions or constants.
* Input slew. The constraint arcs are scalar and were made with ideal edges
  at the ports, clock ports included, so a slow chip driver is not covered.
* The shift mode. The Liberty holds the functional mode only.
* The LEF against the GDS, and the netlists and SPEF against anything but
  their own use here.

Release build of 1.0
--------------------

On the release run's build (clean checkout of eacf5a7, runs/release-1.0.rst),
sign-off's ``rebuilt`` found the committed LEF and Liberty equal to the built
ones, and ``make compare-views`` (4 threads, after the run) compared 98 arcs
of 32 pins at each corner: worst differences -3.0 ps at the slow corner
(``irq``, ``hclk``, rise), -3.0 ps at the typical and -2.7 ps at the fast
corner (``hrdata[31]``, ``hclk``, rise).
