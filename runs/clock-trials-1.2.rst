Clock tree trials for release 1.2
=================================

Before the derivative's first full run we tried its clock tree stage on
1.0's placed database (the release run of 1.1's ``3_place.odb``, 1.0's
netlist without spares), each trial a copy of ``flow/clock_lp.tcl`` and
``flow/settings_lp.tcl`` with one change, run at four threads. Figures are
from the stage's own report (``cts_tree_clocks.txt``, placement parasitics,
the flow's SDC with its port driver) after the tree and its feeds were built
and before repair. Power is ``scripts/power_estimate.tcl`` on the same
database with placement parasitics and the workload activity of 1.1's
sign-off run (all 9,095 register outputs named). 1.0's own tree at the same
stage is the reference (the baseline run's ``cts_clocks.txt``, and its
estimate in runs/power-breakdown-1.1.rst).

=====  ====================================================  ===========  ================  ========
trial  tree                                                  clk spread   latest register   clock
                                                             slow / fast  slow / fast (ns)  mW
=====  ====================================================  ===========  ================  ========
1.0    TritonCTS, buf_16 throughout, 100 um, dummy loads,     0.420 /      3.167 / 1.636     37.6
       gated subtrees, delay buffers                          0.375
1      buf_4 leaves, buf_8 tree, 150 um, lane gates direct,  0.843 /      3.595 / 1.714     15.3
       control gates' trees by TritonCTS, no dummy loads      0.538
2      as 1 with a buf_16 tree at 400 um                      0.692 /      2.576 / 1.434     15.4
                                                              0.562
3      as 1 at 300 um with -balance_levels                    0.863 /      3.017 / 1.509     14.0
                                                              0.565
5      1.0's tree options (buf_4 to buf_16, 100 um), buf_4    0.590 /      3.437 / 1.806     19.0
       leaves, leaves evened out, root port buffer            0.537
7      as 5, posterior channels on leaves of their own,       0.522 /      3.067 / 1.541     19.5
       control gates on four leaves and a feed each           0.441
=====  ====================================================  ===========  ================  ========

Trials 1 to 3 showed that a tree of small buffers with long wires is cheap but
wrong for this block. The H-tree's repeaters at 150 um made paths of 16
buffers (trial 1), and at 400 um the wire took so much of the delay that the
fast corner kept 0.55 of the slow corner's latency against 1.0's 0.52 at this
stage. The insertion delay is held to 1.1's at the slow and the fast corner
together, and a root delay chain scales like the cells, so no chain length
fits both corners on such a tree (trial 2 needed +0.56 ns at slow and +0.12 ns
at fast). Trial 4, trial 2 with the leaves evened out and a root chain, stopped
on hclk's root, which drove 16 buffers. The split of 1.0's clock stage was
then taken over for every clock net.

With 1.0's tree options the latency and its corner ratio came back, and the
power stayed near 19 mW, since the leaves are small and the gates, dummy loads
and delay buffers are gone. Two groups of registers stood out. In trial 5 the
control gates' registers had no arrival at all (the gates were no longer found
once they drove their leaves, fixed in ``wide_gates``), and about 25 leaves in
the posterior channel between ``u_posterior_2`` and ``u_posterior_3`` (x 2,000
to 2,500 um, y 760 to 815 um) arrived 0.2 ns after the rest at the fast corner
from a long feed of the H-tree. Trial 7 gives both posterior channels leaves
of their own, fed at their west mouths as the message strips are, and feeds
each control gate a stage earlier. Its four sink groups then share their mean
within 0.06 ns at the slow corner::

    free fast       4222 min 1.275 mean 1.319 max 1.541
    free slow       4222 min 2.639 mean 2.781 max 3.067
    lanegate fast   4096 min 1.192 mean 1.260 max 1.330
    lanegate slow   4096 min 2.585 mean 2.756 max 2.922
    strip fast       449 min 1.210 mean 1.319 max 1.422
    strip slow       449 min 2.545 mean 2.734 max 2.913
    widegate fast    224 min 1.100 mean 1.221 max 1.322
    widegate slow    224 min 2.633 mean 2.791 max 2.928

Its spread is 0.10 ns over 1.0's at each corner at this stage. 1.0's spread
fell from 0.375 to 0.151 ns at the fast corner between this stage and
extraction, so trial 7's tree went into the first full run of the derivative
as it stands. Its latest register lies within 0.1 ns of 1.0's at both corners
with no root delay stage, and its earliest SRAM pin at 1.627 and 0.847 ns
against 1.0's 1.621 and 0.799 ns. The estimate of the whole block was 94.1 mW
against 112.5 mW for 1.0's database at the same stage.
