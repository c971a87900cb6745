Power breakdown of release 1.1
==============================

Release 1.1 draws 113.5 mW on the workload at the typical corner, as sign-off
measures it with the typical SPEF and the activity of the ``test=workload``
bench run. The clock group takes 37.8 mW of it, the registers 33.5 mW, the
other logic 12.2 mW and the ten SRAMs 30.0 mW. The low-power derivative
(release 1.2) must reach 102 mW in total and 28 mW in the clock group, so we
looked at where the clock power goes and at what a tree for the same sinks
should cost. All figures here come from the build folder of the release run
of 1.1 (:doc:`release-1.1`), called ``R`` below. Its routed 1.1 database is
``R/eco/run/build/flow/final.odb``, and sign-off's outputs for it are in
``R/signoff/eco_full`` (1.0's in ``R/signoff/full``). Nothing in that folder
was changed. Every command ran with one thread and wrote to a scratch folder,
``OUT``.

The present tree
----------------

Both clocks are built by TritonCTS with sg13g2_buf_4, buf_8 and buf_16
allowed, and every tree buffer is an sg13g2_buf_16. Around its trees the flow
adds the SRAMs' early branch, the message strips' own leaves, the delay
buffers at the root of the free registers' tree and the split of hclk's root.
scripts/clock_power.tcl walks clk and hclk from their ports through every
cell that passes the clock on, which is any cell whose Liberty has a
combinational arc from the clock pin to an output. Buffers and inverters are
tree cells, other such cells are clock gates, a cell whose clock pin launches
a register arc is a sink, and a tree cell whose output drives nothing is a
dummy load. Tree cells are then sorted by their place in the tree:

==========  ==============================================================
kind        tree cells that
==========  ==============================================================
root        lie between the port and the first buffer that fans out
sram_lead   have only SRAM clock pins below them
gated       lie below a clock gate
delay       drive a single load (dummy loads not counted)
leaf        drive a register or a clock gate directly
branch      drive only tree cells
==========  ==============================================================

Cell names give only the sub-kinds (``clkbuf_leaf``, ``delaybuf``,
``sram_clock_feed`` and so on). For each kind the script sums the clock input
capacitance of its cells (typical Liberty), the wire and pin capacitance of
the nets they drive (sign-off's typical SPEF) and sign-off's power of each
cell from ``power/instances.tsv``. It reads sign-off's clock group from the
power check's ``clocks.log`` and its group figures from ``report.json``, and
it fails unless its clock kinds hold exactly the instances of sign-off's
clock group and sum to its clock power within 0.01 mW. It also fails on a
missing input, on a clock load that is neither a tree cell nor a sink, on a
clock cell missing from the power table and on a driven clock net without
extracted wire. The command was::

    CLOCK_POWER_ODB=$R/eco/run/build/flow/final.odb \
    CLOCK_POWER_SPEF=$R/signoff/eco_full/parasitics/typ_1p20V_25C.spef \
    CLOCK_POWER_INSTANCES=$R/signoff/eco_full/power/instances.tsv \
    CLOCK_POWER_OUT=$OUT/clock_power.tsv \
    openroad -no_init -exit -threads 1 scripts/clock_power.tcl

It printed, with the sub-kinds left out here (capacitance in pF, power in mW)::

    kind            sub-kind          group       count  input_pf   wire_pf   sink_pf  internal switching   leakage     total  masters
    port                              -               2     0.000     0.081     0.035     0.000     0.000    0.0000     0.000  2 ports
    root                              clock           2     0.035     0.164     0.069     0.024     0.034    0.0000     0.058  buf_16:2
    sram_lead                         clock          18     0.312     0.891     0.263     0.302     0.191    0.0000     0.493  buf_16:18
    delay                             clock          84     1.456     1.727     1.370     1.402     0.513    0.0001     1.915  buf_16:84
    branch                            clock         255     4.421     7.868    16.764     4.315     4.047    0.0004     8.362  buf_16:255
    leaf                              clock         966    16.747    14.107    26.892    15.924     6.742    0.0013    22.667  buf_16:966
    gated                             clock        1631    28.275    32.719    32.159     0.636     0.251    0.0026     0.889  buf_16:1631
    gate                              clock         519     2.617     2.557     8.997     1.014     0.046    0.0002     1.060  slgcp_1:519
    dummy                             clock         604     5.389     0.000     0.000     2.324     0.000    0.0002     2.324  inv_4:154 inv_1:140 inv_2:117 buf_8:113 buf_16:64 inv_8:12 inv_16:4
    register_free                     sequential   4833    14.393     0.000     0.000    24.961     1.618    0.0034    26.582  sdfrbpq_1:4545 sdfrbpq_2:288
    register_gated                    sequential   4320    12.865     0.000     0.000     6.853     0.036    0.0031     6.893  sdfrbpq_1:4293 sdfrbpq_2:27
    sram                              macro          10     0.038     0.000     0.000    29.927     0.063    0.0036    29.993  RM_IHPSG13_1P_512x64_c2_bm_bist:8 RM_IHPSG13_1P_512x32_c2_bm_bist:2

    group                                        these kinds   sign-off difference
    clock (mW)                                       37.769     37.769    +0.0000
    sequential (mW)                                  33.474     33.474    +0.0000
    macro (mW)                                       29.993     29.993    +0.0000
    clock group instances                              4079       4079
    sign-off's total (mW)                           113.483

The kinds add up to sign-off's clock group exactly, with 4,079 instances on
both sides. The dummy loads are in it, although their outputs are left open,
because sign-off counts a cell as clock when any of its output pins carries a
clock, and OpenSTA gives the open output of a buffer or inverter on a clock
net the clock as well. What the clock group leaves out is the registers' own
clock pin energy, which is booked with the rest of each register in the
sequential group (26.6 mW for the free registers, with their data), and the
port nets, which no cell drives and nobody books. The delay kind holds the 33
``delaybuf`` cells that drive one load, 46 ``clkbuf`` cells with one child,
two message strip buffers, the two ``clock_free_delay`` buffers and
``clkbuf_regs_0_clk``, which drives only them. The 1,631 buffers under gates
include the 1,536 under the 512 lane entry gates.

On 1.0's database (``R/flow/final.odb``) with 1.0's sign-off run the script
gave 37.598 mW for the same kinds, again equal to that run's clock group.
The check was seen to fail twice, each on a damaged copy of the inputs in
``OUT``. With the power table cut to its first 100,000 lines it stopped with
``FAIL 58 clock cells are not in .../instances.tsv``, and with the report's
``clock_power_mw`` lowered by 1 mW it stopped with ``FAIL clock kinds sum to
37.769 mW, sign-off's clock group is 36.769 mW``.

What such a tree should cost
----------------------------

The same script then builds a reference tree for the same sinks and prices it
on the same workload. It takes every free register of a clock and cuts them
into groups of at most 8 (the kit's fanout limit) by halving along the longer
side of their spread, one leaf buffer at the centre of each group. The leaf
buffers and the top-level clock gates are grouped again by 8, level by level,
up to one top buffer, which a trunk fed every 500 um brings from the port.
Each clock gate drives its own registers the same way, at the activity of its
output, with a buffer in front of them where the gate alone would give a
slower edge. Each buffer is the smallest of sg13g2_buf_2 and buf_4 (leaves)
or buf_4, buf_8 and buf_16 (branches) whose typical edge at its load stays
within 0.1 ns, which leaves room to the 150 ps clock pin limit.

Net capacitance is the pins' input capacitance from the typical Liberty plus
wire. The wire is setRC's clock capacitance (1.448e-4 pF/um) over the net's
half-perimeter, times a ratio measured on the present tree, where the
extracted wire of the leaf nets is 1.32 times that estimate and the extracted
wire of the branch nets 1.18 times. A buffer's internal power is the mean of
the Liberty's rise and fall energy at its input slew and load times the edge
rate, and its switching power is half its net's capacitance times 1.44 V²
times the edge rate. Slews are carried from each level to the next. The edge
rates are the workload's (2.30e8 a second on clk, 1.00e8 on hclk, about 5.5e6
at a lane gate's output). Clock gates keep sign-off's internal power and
leakage, and only their output nets are priced anew.

The SRAM lead of 1.2 ns at the slow corner is kept. The SRAM pairs are fed
from the root, ahead of a delay chain of buf_4 stages on the registers'
trunk. The lead is taken as 0.765 ns at the typical corner, in the ratio of
sign-off's mean clk arrivals at the two corners (1.775 and 2.785 ns). Below
the root the registers' path measured 1.313 ns and the SRAM pins' 0.820 ns
(cell delays from the tables, half the wire RC on the feeds), so the chain
needs 4 stages of 0.080 ns.

Applied to the present tree's 1,325 full-rate buffers, at their own slews
and extracted loads, the same model gave 21.958 mW of internal and 11.526 mW
of switching power, against sign-off's 21.967 and 11.526 mW. The reference
on 1.1, from the same run (sub-kinds left out)::

    clk: SRAM lead 0.765 ns typical (1.2 ns slow), registers 1.313 ns and SRAM pins 0.820 ns below the root, 4 chain stages of 0.080 ns
    clk: 4729 free and 4320 gated registers, 519 clock gates, 10 SRAM clock pins; 592 leaves, 1+3+18+139 from the top down over them, 3 trunk and 21 feed buffers, 547 buffers under gates
    hclk: 104 free and 0 gated registers, 0 clock gates, 0 SRAM clock pins; 13 leaves, 1+2 from the top down over them, 1 trunk and 0 feed buffers, 0 buffers under gates
    present: dummy loads add 0.888 mW of switching in their drivers; 966 leaf nets carry 5.83 loads and 0.58 dummy loads each, 255 branch nets 3.69 loads

    kind            sub-kind          group       count  input_pf   wire_pf   sink_pf  internal switching   leakage     total  masters
    root                              clock           6     0.023     0.220     0.056     0.021     0.043    0.0000     0.064  buf_4:6
    sram_lead                         clock          21     0.081     1.532     0.100     0.092     0.270    0.0000     0.362  buf_4:21
    delay                             clock           4     0.015     0.000     0.015     0.017     0.003    0.0000     0.019  buf_4:4
    branch                            clock         164     0.854     9.010     5.166     0.909     2.337    0.0001     3.246  buf_4:129 buf_8:29 buf_16:6
    leaf                              clock         605     1.716    10.442    14.393     1.556     4.069    0.0001     5.625  buf_2:517 buf_4:88
    gated                             clock         547     2.116    21.644    12.959     0.056     0.133    0.0002     0.189  buf_4:531 buf_2:12 buf_8:4
    gate                              clock         519     2.617     3.655     2.022     1.014     0.022    0.0002     1.037  slgcp_1:519

    reference clock power (mW)                       10.542
    present clock power (mW)                         37.769

Side by side:

==============  =============  ==============  ===============  ================
part            present cells  present (mW)    reference cells  reference (mW)
==============  =============  ==============  ===============  ================
root, trunk     2              0.058           6                0.064
SRAM lead       18             0.493           21               0.362
delay           84             1.915           4                0.019
branch          255            8.362           164              3.246
leaf            966            22.667          605              5.625
under gates     1,631          0.889           547              0.189
clock gates     519            1.060           519              1.037
dummy loads     604            2.324           0                0
total           4,079          37.769          1,866            10.542
==============  =============  ==============  ===============  ================

The estimate moves little with its choices. With every leaf a buf_4 it gave
11.658 mW, with edges allowed up to 0.15 ns 10.276 mW, and on 1.0's database
10.593 mW. Each was a run of the same command, the first two on a scratch copy
of the script with the one setting changed.

Why the present tree costs more
-------------------------------

Most of the difference is the buffer size. A buf_16 takes 0.072 pJ an edge
(typical Liberty, 0.1 ns input slew, 40 fF load) against 0.018 pJ for a buf_4
and 0.010 pJ for a buf_2, and its input is 17.3 fF against 3.9 and 2.7 fF. At
the clock's 2.3e8 edges a second one buf_16 spends 16.5 uW before it drives
anything. The 1,325 full-rate buffers of the present tree spend 22.0 mW of
internal power, the reference's 800 buffers 2.6 mW. The leaf level alone is
22.7 mW against 5.6 mW.

The present tree also has more buffers than the fanout limit needs. Its 966
leaf nets carry 5.83 loads each besides 0.58 dummy loads, where the reference
fills 8, and its 255 branch nets carry 3.69 loads each. The 84 delay buffers
cost 1.9 mW where the reference makes the SRAM lead with four buf_4 on the
trunk.

The 604 dummy loads cost 2.3 mW of their own and add 5.4 pF to the nets that
drive them, another 0.9 mW of switching in their drivers, so 3.2 mW in all.

The gated subtrees are not where the power is. Their 1,631 buffers draw 0.9
mW, since the lane gates pass about one edge in 42, and the gates themselves
draw 1.0 mW, the same in both trees. They cost area and 2.6 uW of leakage.

Stage estimates
---------------

Sign-off's power check needs a routed and extracted database, and its figure
comes only at the end. scripts/power_estimate.tcl gives the same figures for
any stage. It reads the typical views of the cells and SRAMs and the stage's
database, estimates parasitics from placement (or from the global routes, or
reads a SPEF), reads the functional SDC with clocks propagated once the tree
is there, and applies the workload activity of a sign-off run. The activity
names the pins of the netlist that sign-off simulated. Registers, clock
gates, ports and clock pins keep their names through the flow, and OpenSTA
propagates the rest from them. The script fails when the activity names fewer
than 90% of the register outputs. With clocks defined, ``report_power``'s
groups equal sign-off's, and the script prints them as ``estimate NAME_mw
VALUE`` lines. The commands were, for the 1.1 database::

    ESTIMATE_ODB=$R/eco/run/build/flow/final.odb \
    ESTIMATE_ACTIVITY=$R/signoff/eco_full/activity/activity.tcl \
    ESTIMATE_PARASITICS=placement \
    openroad -no_init -exit -threads 1 scripts/power_estimate.tcl

and the same with ``ESTIMATE_PARASITICS`` naming sign-off's typical SPEF. The
1.0 stages took 1.0's activity (``R/signoff/full/activity/activity.tcl``).
Each run took 25 to 60 s.

=====================  ==============  =======  ======  ==========  =============  ======
database               parasitics      total    clock   sequential  combinational  macro
=====================  ==============  =======  ======  ==========  =============  ======
1.1 final              sign-off SPEF   113.022  37.773  33.305      12.012         29.934
1.1 final              placement       113.151  37.871  33.356      11.991         29.934
1.1 sign-off           extracted       113.483  37.769  33.474      12.246         29.993
1.0 3_place (no tree)  placement       76.191   1.198   33.342      11.708         29.944
1.0 4_cts              placement       112.549  37.600  33.130      11.876         29.944
1.0 5_grt              global routing  114.283  39.008  33.190      12.142         29.944
1.0 5_grt              placement       112.746  37.701  33.133      11.969         29.944
1.0 final              sign-off SPEF   112.628  37.602  33.075      12.008         29.944
1.0 sign-off           extracted       113.089  37.598  33.244      12.243         30.003
=====================  ==============  =======  ======  ==========  =============  ======

With sign-off's SPEF the estimate is 0.46 mW (0.4%) below sign-off on both
releases, and the clock group is within 0.004 mW. The gap is the SRAM read
data nets. The kit's SRAM views time A_DOUT from A_CLK as a register output,
and OpenSTA then gives those nets no activity, whatever the file sets.
Compared cell by cell with sign-off's power table (from a copy of the script
that also wrote each instance's power), 616 instances differ by more than 10
nW, the SRAMs, the buffers on their outputs and the read data registers, by
0.465 mW in all. Sign-off reads its own copies of those views, which time the
arc as combinational. With placement estimates the 1.1 database reads 0.33 mW
(0.3%) low in total and 0.10 mW high in the clock group. Global-route
parasitics put 1.3 mW more on 1.0's clock group than placement estimates of
the same database do, so stages should be compared on the same kind of
parasitics. Before the tree there is no clock buffer, and the clock group says
nothing about the tree.

The script failed on a placed database asked for global-route parasitics
(``FAIL no global routes in .../3_place.odb: EST-0005``), and on an activity
file that names no pin of the netlist (``FAIL ... names only 0 of 9153
register outputs``).

Not checked
-----------

The reference tree is an estimate of power only. It was not built, so its
skew, its insertion delay at the slow corner and its hold effect on the
SRAM inputs are not known, and its clusters ignore the SRAMs that a real
route must go round, apart from what the wire ratio carries over from the
present routes. The lead chain's length rests on typical cell delays scaled by
sign-off's arrival ratio. The stage estimates were compared with sign-off on
the 1.0 and 1.1 databases only, and a 1.2 netlist, whose combinational cells
will have other names, has not been tried.
