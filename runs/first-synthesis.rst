First synthesis and the lane count
==================================

The flow's synthesis (``make synth``: Yosys with read_slang, ABC mapped for
delay at 8,695 ps, slow-corner Liberty) ran on the complete RTL in the working
tree after commit 1e6b1d1, at LANES = 32. From build/flow/reports/synth_cells.txt:

.. code-block:: text

   cells                         50921
   logic_cells                   40731
   buffers                       10178
   macros                           10
   cell_area_um2              831957.5
   logic_area_um2             715681.7
   sequential_area_um2        423655.1
   macro_area_um2            1360259.0

About 8,590 of the cells are flip-flops and 518 are clock gates (16 a lane for
the v2c buffer entries, the rest in the pipeline). The count is 27% over the
planned 32,000 and within the ceiling of 64,000. The same RTL mapped for area
(``abc -D 8695`` without the delay script) gave 27,317 cells, so about a third
of the flow's count comes from delay mapping.

Decision
--------

LANES stays 32. A count nearest 32,000 would ask for fewer lanes, but every
lane count from 24 to 31 changes the circulant, the position size (64 x LANES
bits), the code that the sender uses and the packing of the 32-bit link words,
and costs throughput in proportion. None of the excess is in the lanes' width
alone: 32 lanes with their shifters make up about 26,500 of the cells. The
count is listed as open in the README, and the next step is to take the delay
mapping's duplication out of paths that have slack.

The outline was sized from this netlist's area at 52% (cells plus macros over
the L's core): core 2,502.72 x 2,320.92 um, L core area 4.356 mm2,
utilization 51.9%, both arms 1,160 um tall.
