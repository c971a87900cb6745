Runs
====

One row for each run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with the functional SDC, 5% derates and uncertainty, and ideal
clocks before the tree. Overflow is global-route overflow, DRC the router's
violation count. Area is standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - :doc:`first-synthesis`
     - working tree after 1e6b1d1
     - synthesis
     -
     -
     -
     -
     -
     - 831,958
   * - :doc:`first-placement`
     - working tree after 1e6b1d1
     - detailed placement, trial global route
     - -0.599
     - -22.6
     - -0.737
     - 5,032
     - not routed
     - 831,958
   * - :doc:`verdict-study`
     - model at 1cb847d
     - reference model only
     -
     -
     -
     -
     -
     -
   * - :doc:`mutants-admission`
     - ec93707
     - mutation check
     -
     -
     -
     -
     -
     -
