Position verdict: model study
=============================

The first specification checked, at step t, the rows of positions t, t+1 and
t+2 together, so that two wrong bits of t that cancel in one of t's own rows
would not pass. The reference model (model/decoder.py, 4 blocks of 12
positions a QBER, P = 0, ten iterations, M = 5) showed that this check fails
positions whose bits are right, because t+1 and t+2 are still converging:

.. list-table::
   :header-rows: 1

   * - QBER
     - t's own rows pass
     - delayed verdict passes
     - check at step t passes
     - in real blocks, delayed
     - in real blocks, at step t
   * - 0.5%
     - 48
     - 48
     - 44
     - 48
     - 14
   * - 0.75%
     - 48
     - 48
     - 35
     - 48
     - 2
   * - 1%
     - 43
     - 41
     - 20
     - 40
     - 3
   * - 1.5%
     - 1
     - 0
     - 0
     - 0
     - 0

"In real blocks" counts positions output as passed when a block stops at its
first failure, as the specification requires. No position passed with a wrong
bit under either rule.

The specification now checks each row group once, at the step where its
columns become final, and outputs position t after step t+2, passed only if
the rows of t, t+1 and t+2 all passed. The check pass shrank from 36 to 12 row
groups a step.

Decoding collapses between 1% and 1.5% QBER with the five-position window.
Scratch runs with an eight-position window passed 28 of 28 at 1% and 20 of 28
at 1.5%, so the window length, not the check rule, sets the threshold. The
requirements fix the window at five positions, and no QBER target is stated.
This is listed as open. At 1%, M = 6 gave 43 passes against 41 for M = 5, and
M = 8 gave 29.
