Mutation check: admission mask
==============================

``signoff run ... --only coverage,mutants`` on commit f86e52b failed before
drawing any mutant:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 244 s
           error run: with no mutant on, run test=workload of jaufen_ldpc_tb
           does not pass on the RTL as Yosys reads it: BENCH FAIL reveal
           request 0x91a10003 not expected (269 errors)

The same bench passed on the RTL in Verilator. We rebuilt the check's path by
hand: Yosys read_slang of the whole design, flattened and written back as
Verilog, then the bench in Verilator. The workload failed the same way. With
the Yosys version of one module at a time and the RTL of the rest, only the
sequencer failed. A shadow copy of the RTL sequencer fed with the same inputs
showed the first difference in the fresh flags, at the admission of position
6: the RTL set bits 12 to 23, the Yosys version set none.

The RTL built the admission mask with a part-select whose base is a variable
(``admit_mask[block_index +: 12] = 12'hfff``). Yosys writes it out as
``_1074_[$signed(_0094_) +: 60]``, a select from a 12-bit constant with a
negative base, and the simulation of that Verilog lost the twelve bits that lie
inside the constant. The synthesized gates are not affected. The mask is now a
shift (``60'hfff << block_index``), which is the same logic.

After the change (commit ec93707):

.. code-block:: text

   PASS  bench        14 of 14 items passed, 132 s
   PASS  mutants      2 of 2 items passed, 577 s

with survivors 8 (key_output position counter bit 5), 14 and 91 (SRAM write
enable stuck), 15 (code table address bit) and 19 (lane magnitude clamp bit 1).
Those get better tests.

Coverage on commit f86e52b passed its three items (lines, branches, toggles).
