Baseline run for release 1.2
============================

Before any flow change for the low-power derivative, ``make eco-gds`` ran on
a clean clone of main at 49657da (the last commit of release 1.1, whose flow
is release 1.1's), with an empty build folder and eight threads, from 08:44 to
10:10 UTC on 2026-12-27. It built 1.0 to GDS and then 1.1's ECO on 1.0's
database. Both final DEFs are byte-identical to those of the release run of
1.1 (runs/release-1.1.rst), which rebuilt 1.0 byte-identical to 1.0's own
release build. These are the references that later builds of 1.0 and 1.1
are compared with:

======  =========================================  ================================================================
build   DEF                                        sha256
======  =========================================  ================================================================
1.0     build/flow/final.def                       c39e9a6864588d9b37c01989220d89b301838c90aaec6e34e12a35985add6834
1.1     build/eco/run/build/flow/final.def         1b2cb6137404a5905004e07e02275547d4bb8e7e4238641da2f7af9fe9a1365f
======  =========================================  ================================================================

Stage times of the run (seconds, from the flow's logs): 1.0's clock tree 295,
clock tuning 195, global route 313, detailed route 1,373, ECO rounds 857 and
463, final 159; 1.1's patch stage 858 and its two repair rounds 78 and 80.
The routed timing of 1.1 read setup +0.439 ns and hold +0.052 ns, as in its
release run. The 1.0 final database of this run is the start of the
derivative's frozen table.

Power breakdown
---------------

Sign-off's power check of 1.1 then ran alone on this build::

    signoff run signoff/jaufen_ldpc_reveal_counts.toml --only power --out build/signoff/baseline_power -j 4

from 10:13 to 10:22 UTC. It passed (100% of 189,083 pins annotated) with
113.5 mW on the run test=workload at the typical corner, func mode, clk at
8.696 ns. Its groups, in mW:

==============  ========
group           mW
==============  ========
total           113.483
clock network   37.769
sequential      33.474
combinational   12.246
macros          29.993
leakage         0.020
==============  ========

``scripts/clock_power.tcl`` sorted the clock network of this build by kind
from that run's ``power/instances.tsv`` and typical SPEF::

    CLOCK_POWER_ODB=build/eco/run/build/flow/final.odb \
    CLOCK_POWER_SPEF=build/signoff/baseline_power/parasitics/typ_1p20V_25C.spef \
    CLOCK_POWER_INSTANCES=build/signoff/baseline_power/power/instances.tsv \
    openroad -no_init -exit -threads 1 scripts/clock_power.tcl

Its table (capacitance in pF, power in mW; sub-kinds left out)::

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

The kinds hold exactly the 4,079 instances of sign-off's clock group and sum to
its 37.769 mW, the same figures as on the release run's database
(runs/power-breakdown-1.1.rst). The script then stopped with ``FAIL
.../report.json: no clk arrival at slow_1p08V_125C``: its reference tree takes
the clock arrivals of a whole sign-off run, which a run of the power check
alone does not hold. The reference tree's cost (10.5 mW) is therefore the one
computed on the release run of 1.1.

Rebuild with the derivative's flow changes
------------------------------------------

The derivative changed flow files that 1.0 and 1.1 also run: every
configuration's floorplan now reads the frozen outline of
``flow/outline.tcl``, the drive step reads a fanout line with a blank slack
in ``flow/eco_drive.tcl`` itself (``eco/flow.patch`` is gone), settings.tcl
reads the derivative's settings only under ``VARIANT=lp``, and the
Makefile's stage lists take the variant's scripts. ``make eco-gds`` on a
clean clone of f32d722, with an empty build folder and eight threads, from
10:13 to 11:44 UTC, rebuilt both releases. Every database of 1.0 from
placement to the final one (``3_place``, ``4_cts``, ``5_clock``, ``5_grt``,
``6_route``, ``6_eco1``, ``6_eco``) is byte-identical to the baseline run's,
and so are both final DEFs::

    c39e9a6864588d9b37c01989220d89b301838c90aaec6e34e12a35985add6834  build/flow/final.def
    1b2cb6137404a5905004e07e02275547d4bb8e7e4238641da2f7af9fe9a1365f  build/eco/run/build/flow/final.def

The commits after f32d722 change only the derivative's own clock scripts,
settings and records, and none of the files in 1.0's or 1.1's stage lists.
