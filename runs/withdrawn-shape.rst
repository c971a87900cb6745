Withdrawn SRAM shape: the build refuses it
==========================================

The SRAM release withdrew ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, on which the
check-message store was first planned. The build must stop whenever anything
names it. We planted the name in copies and ran the build's own steps on them,
on the working tree at commit 864abb3. Nothing under rtl/ was touched.

RTL
---

A copy of rtl/ in build/withdrawn/rtl, with the macro of ``sram_512x64``
renamed:

.. code-block:: text

   $ diff rtl/sram_512x64.sv build/withdrawn/rtl/sram_512x64.sv
   13c13
   <   RM_IHPSG13_1P_512x64_c2_bm_bist macro (
   ---
   >   RM_IHPSG13_1P_1024x64_c2_bm_bist macro (

   $ tclsh flow/macro_list.tcl rtl build/withdrawn/macros.tcl build/withdrawn/rtl/*.sv
   error: the withdrawn SRAM is still named:
     build/withdrawn/rtl/sram_512x64.sv:13: RM_IHPSG13_1P_1024x64_c2_bm_bist
   (exit 1, no macro list written)

   $ make synth RTL_DIR=build/withdrawn/rtl
   error: the withdrawn SRAM is still named:
     build/withdrawn/rtl/sram_512x64.sv:13: RM_IHPSG13_1P_1024x64_c2_bm_bist
   make: *** [Makefile:39: build/flow/macros.tcl] Error 1

Make stopped before Yosys started. On the frozen rtl/ the same script passes
and lists only the two shapes in use:

.. code-block:: text

   $ tclsh flow/macro_list.tcl rtl build/withdrawn/macros_frozen.tcl rtl/*.sv
   2 SRAM shapes in use of 27 in the kit: RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

Netlist and GDS
---------------

A four-line netlist with one instance of each shape, and two small GDS files
written with KLayout, one of them holding a cell of the withdrawn name:

.. code-block:: text

   $ tclsh flow/macro_list.tcl netlist build/withdrawn/netlist_bad.v
   error: the withdrawn SRAM is still named:
     build/withdrawn/netlist_bad.v:3: RM_IHPSG13_1P_1024x64_c2_bm_bist
   (exit 1)
   $ tclsh flow/macro_list.tcl netlist build/withdrawn/netlist_good.v
   no withdrawn SRAM in build/withdrawn/netlist_good.v

   $ python3 scripts/check_gds.py build/withdrawn/final_clean.gds build/withdrawn/with_withdrawn.gds \
         --withdrawn RM_IHPSG13_1P_1024x64_c2_bm_bist
   ok   build/withdrawn/final_clean.gds: no cell named RM_IHPSG13_1P_1024x64_c2_bm_bist among 2 cells
   FAIL build/withdrawn/with_withdrawn.gds holds the withdrawn SRAM: ['RM_IHPSG13_1P_1024x64_c2_bm_bist']
   check_gds: 1 failed
   (exit 1)

Not run
-------

The database part of ``make check-layout`` (``scripts/check_database.tcl``,
which looks for the shape among the masters and instances of every database)
and its text search of build/flow were not run on a bad input here, because
this worktree has no routed database. Neither was the whole flow.
*Check-message store rebank* lists every place where the build refuses the
shape.
