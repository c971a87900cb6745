Outline notch at the die's quarter
==================================

The requirements give the block an L shape, because the privacy
amplification engine occupies the northeast quarter of the bounding
rectangle. The die, 2,523.84 x 2,343.60 um, put its notch corner at
(1,271.52, 1,183.14) um instead of at the middle, (1,261.92, 1,171.80) um.
It therefore covered two strips of the engine's quarter, 9.60 um wide along
the quarter's west side and 11.34 um tall along its south side, 25,451 um2 in
all. Those strips held every ``key_out`` pin, the abstract's obstructions and
the north ends of the TopMetal1 straps east of the notch.

Cause and fix
-------------

The outline was drawn from the core. Its notch was put at the middle of the
bounding core, and the die ring (9.60 um in x, 11.34 um in y) was then drawn
round the whole core, the notch included, which pushed the die's notch out by
the ring. The floorplan check compared the core's notch with the core's
quarter, and nothing compared the die's notch with the die's quarter.

The outline now puts the die's notch corner at (1,261.920, 1,171.800) um and
the core's one ring inside it, at (1,252.320, 1,160.460) um. The bounding die
and core, the area goal and the 51% to 53% utilization band stay as they
were. The pins and the abstract's obstructions take the notch from the
database or from the recorded outline, the SRAM columns are placed from the
core's outer edges, and the power grid follows the core and the die, so none
of them needed a change. The floorplan check now holds the
die's notch corner to the middle of the bounding die, to a database unit,
and the core's notch to the die's moved in by the ring. It also requires the
SRAM keep-outs to clear the core's notch and finds no pin, supply shape or
placed instance in the die's northeast quarter.

Runs
----

All runs used four threads in a build folder of their own, with the
netlist synthesized from the RTL of f149204 (1.1's registers folded in). The
bad input is the old outline's floorplan and placement, made by ``make
floorplan`` and ``make place`` at f149204. The check as it stood passed it.
The new check (a9bf429, with the old ``flow/outline.tcl``) fails it twice::

    ok   core notch (1261.92, 1171.80) is the die notch moved in by the 9.60 x 11.34 um ring
    FAIL die notch corner (1271.520, 1183.140) is not at the middle of the bounding die (1261.920, 1171.800)
    FAIL the die's northeast quarter from (1261.92, 1171.80) um holds 68 pin shapes, 16 VSS shapes, 120 VDD shapes: VDD VSS {key_out_data[0]} {key_out_data[10]} {key_out_data[11]}
    check_floorplan: 2 failed

The 68 pin shapes are the 35 ``key_out`` pins and the 33 TopMetal1 straps
east of the notch. The supply shapes are those straps, the VDD rail along the
top of the south arm and its 17 via stacks up to TopMetal1. At 6e9b323, ``make floorplan``, ``make
place`` and ``make check-floorplan`` ran without error, and the check passed
all 24 items::

    frozen outline: core 2504.64 x 2320.92 um, L core 4334351 um2, utilization 0.5232
    ok   notch is the northeast quarter of the bounding die (1261.92 x 1171.80 um)
    ok   core notch (1252.32, 1160.46) is the die notch moved in by the 9.60 x 11.34 um ring
    ok   every SRAM keep-out clears the core's notch
    ok   no pin, supply shape or instance in the die's northeast quarter from (1261.92, 1171.80) um
    ok   262 pins on their sides
    check_floorplan: all passed

The SRAMs kept their places to the nanometre. The nearest keep-outs to the
notch end at y = 1,044.28 um (posterior column) and x = 804.08 um (message
column). All 35 ``key_out`` pins lie on the notch's edges, the 19 of the
vertical edge at x = 1,260.92 to 1,261.92 um and the 16 of the horizontal
edge at y = 1,170.80 to 1,171.80 um. An abstract written from the placed
database by the procedures of ``flow/views.tcl`` has no pin or obstruction
rectangle in the quarter (68 and 45 on the old outline), and its OVERLAP
polygon is the new die. The pin table of the integration notes was generated
again from it. The sign-off tool's early check on the placed database gave
SIGNOFF PARTIAL, with lock, constrained, exceptions and sdc passed and
nothing failed.

========================================  ======================  ======================
quantity                                  old outline             new outline
========================================  ======================  ======================
die notch corner (um)                     (1,271.52, 1,183.14)    (1,261.92, 1,171.80)
core notch corner (um)                    (1,261.92, 1,171.80)    (1,252.32, 1,160.46)
L die area (um2)                          4,461,604.2             4,436,153.6
L core area (um2)                         4,359,801.8             4,334,351.2
south and north arm (um)                  1,160.46 and 1,160.46   1,149.12 and 1,171.80
utilization at the floorplan              0.5201                  0.5232
TopMetal1 strap end east of the notch     1,181.50 um             1,170.16 um
VSS feed points on the straps             383                     367
setup WNS at placement (ns)               +0.251                  +0.253
hold WNS at placement (ns)                -0.653                  -0.649
standard-cell area at placement (um2)     969,760.5               969,987.3
========================================  ======================  ======================

Utilization is cells and macros (907,265.3 and 1,360,259.0 um2) over the L
core, and 1.0's netlist gave 0.5189 on the old outline. The feed points are
those that ``scripts/power_sources.tcl`` finds on the placed databases. The
VSS crossings at y = 1,171.80 um, one on each of the 16 VSS straps east of
the notch, now lie on the die's edge and no longer count.

Not checked
-----------

The run stopped at placement. Clock tree, routing, the ECO rounds, the GDS,
the views and the whole sign-off were not run on the new outline. The
committed abstract and Liberty views, ``signoff/power_sources.toml`` and the
pictures in ``doc/images`` are still those of the old outline, and the IR
drop was not computed on the 367 VSS feed points. The next full run must
write them again. Releases 1.1 and 1.2 were built as drop-ins on 1.0's
outline and pins, so a block on the new outline is no drop-in for them. The
derivative and the 1.1 ECO were not rebuilt.
