Sign-off of release 2.0
=======================

``make signoff RECORD=1 THREADS=8`` ran on the development build in the main
checkout at commit 136a9b7, from 07:37 to 09:31 UTC on 2026-12-28. The build
had started from an empty build folder, and its ECO stage had run again from
the saved routed database at c7236a0 and at 689ac18 (runs/build-2.0.rst). It
exited 0::

    SIGNOFF PASS jaufen_ldpc: 31 passed; not applicable: frozen, levels, record
    figures: ... power_mw=113.55 setup_slack_ns=0.52291 hold_slack_ns=0.030836 ...

The own checks after it passed: ``SCAN SHIFT PASS`` (15 chains of 603 or 604
on clk, 104 on hclk), ``FOUR STATE PASS``, and check-layout (clk skew 0.419,
0.308 and 0.247 ns, hclk 0.010 ns, SRAM lead 1.099 to 1.233 ns at slow).
runs/signoff.csv holds the run's 16 figures.

A clean clone of the same commits built the layout inputs of 689ac18 from an
empty build folder to a final DEF of sha256
d9e8c51a3b35886942ebd923e37c7f1059b5c54419d65b2d60516bd80e56c709, equal to
the development build's. An earlier sign-off on that clone, before the ECO
repair of 689ac18, failed clocks (two clock pins at 169.48 ps, typical) and
was stopped once that was known.

=================  =========================  =========================
figure             1.1 (release run)          2.0
=================  =========================  =========================
setup slack        +0.439 ns                  +0.523 ns
hold slack         +0.052 ns                  +0.031 ns
clk skew, slow     0.407 ns                   0.419 ns
IR drop VDD/VSS    0.160% / 0.107%            0.213% / 0.19%
power, workload    113.5 mW                   113.6 mW
placed cells       58,428                     58,518
=================  =========================  =========================

Not run: ``signoff run ... --release`` and CI on the final commit.
