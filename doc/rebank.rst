Check-message store rebank
==========================

The check-message store holds one 4-bit message for each lane, edge and row
group of the window: 60 row groups of 16 edges, so 960 words of 128 bits. It
was planned on two ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros, one for each
64-bit half of a word. The SRAM release withdrew that shape, and the flow
settings name it as withdrawn. The store now sits on four
``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros in two banks. The address map, the
word layout and the pipeline depth are unchanged, so the model, the bench and
the rest of the datapath do not see the change.

Organization
------------

Bank 0 holds words 0 to 511 and bank 1 words 512 to 1,023, so the bank is
address bit 9. Each bank is a pair of macros split by bit half. The low half
(bits 63:0) carries the messages of lanes 0 to 15, the high half (bits
127:64) those of lanes 16 to 31.

==================  ====  ======  =========  ====================
instance            bank  half    lanes      words
==================  ====  ======  =========  ====================
``u_message_lo_0``  0     low     0 to 15    0 to 511
``u_message_hi_0``  0     high    16 to 31   0 to 511
``u_message_lo_1``  1     low     0 to 15    512 to 1,023
``u_message_hi_1``  1     high    16 to 31   512 to 1,023
==================  ====  ======  =========  ====================

Row group slot i (i = (p mod 5) x 12 + r) uses words 16 i to 16 i + 15, so
slots 0 to 31 lie in bank 0 and slots 32 to 59 in bank 1, and all 16 words of
one row group are in one bank. Bank 1 uses 448 of its 512 words.

Placement
---------

The message column sits at the west end of the north arm, flush with the
north edge. A channel pairs the same bit half of the two banks, so that the
two read data rows that the bank mux chooses between face each other across
it. From north to south:

==================  ===========  ==========================================
instance            orientation  pins face
==================  ===========  ==========================================
``u_message_hi_0``  R0           south, the high channel
``u_message_hi_1``  MX           north, the high channel
``u_message_lo_0``  R0           south, the low channel, 20.16 um below
                                 ``u_message_hi_1``
``u_message_lo_1``  MX           north, the low channel
==================  ===========  ==========================================

Each channel opens east, towards the lanes at the inner corner of the L, and
holds its pair's pin logic: the four per-macro enable, write, address and
write data registers of its two macros, the bank mux and the read data
registers of its 64 bits. A partial blockage keeps global placement to 30% in
the channel and 20 um of its mouth, so that other logic stays out, and the
channel height allows one track for every live net and 10% more, about
117 um (*Second sign-off pass and RTL freeze*, channels). Two earlier
placements show why: a bank mux placed far from its flop missed the slew
limit after routing (design review B-3), and one write data register shared
by both banks missed slew and capacitance at both macros (B-4).

Bank select in the pipeline
---------------------------

The edge pipeline runs in ten stages from posterior and message address to
posterior write-back, as in the specification (*Edge pipeline*). The bank
select rides in the existing stages, so the depth stays at ten:

=====  ====================  ==================================================
stage  specification         RTL (``jaufen_ldpc``)
=====  ====================  ==================================================
1      address, bank decode  ``g_message_port``: each macro's enable register
                             takes ``message_enable`` and address bit 9 equal to
                             its bank, beside its own address, write and write
                             data registers. ``message_bank_q`` takes bit 9.
2      SRAM read             ``g_group[*].bank_read``: one copy of the bank bit
                             for each group of four lanes, registered while
                             the macros read
3      read data register    ``g_bank``: the bank mux, a 2:1 select for each
                             lane's four bits, in front of ``message_read_q``
=====  ====================  ==================================================

The message read of an edge goes out two cycles after its posterior read, so
its stages 1 to 3 line up with stages 3 to 5 of the posterior, and its c2v
reaches the lanes with the shifted posterior in stage 6. A message write goes
through the same enable decode in stage 8. Only one bank is enabled in any
cycle, and the other pair stays idle.

Cycle counts
------------

The bench measures the cycles at the block's pins only. Run: ``signoff run
signoff/jaufen_ldpc.toml --only lock,design,bench --out build/signoff/bench
-j 4`` on the working tree at commit 864abb3 with the testbench change
below (RTL as frozen at 412e6f3), bench run ``test=workload``, PASS with 15 of
15 items.

============================================  ========  ========  ============
figure                                        measured  limit     bench figure
============================================  ========  ========  ============
cycles a row group, window of 60 row groups   40        2d + 10   row_group_cycles
                                                        = 42
cycles a coupled position, ten iterations     24,211    28,000    cycles_per_position
stall cycles in the iterations of positions   0         0         iteration_stall_cycles
2 to 5 (steps 4 to 7)
============================================  ========  ========  ============

The row group figure is the period from one row group's start to the next,
which is what the pins can show. The specification budgets at most 2d + 10 =
42 cycles for a row group of d = 16 edges and starts one every 2d + 8 = 40.
The latency of a single row group cannot be seen at the pins. In the
sequencer the last write-back of a group is requested 41 cycles after its
first edge is looked up.

The banks cannot cause a stall. The sequencer issues at most one message
access a cycle, since a row group's reads and writes do not overlap and the
next group starts after the last write-back. Each access goes to exactly one
bank, chosen by address bit 9, so neither pair is ever asked for two words at
once, and there is no arbitration and no wait state between the banks in the
RTL. The bench confirms this from outside. A stall would have to sit inside
the iterations, because only the iterations use the message store, and would
grow with their number.

How the bench counts
~~~~~~~~~~~~~~~~~~~~

Run ``workload`` decodes its block twice, at ten iterations and then at four
(the model decodes the case to the same words at 3 to 10 iterations, so the
words are still compared). For positions 2 to 5, whose status words follow the
ends of steps 4 to 7, it adds up how many cycles fewer the second block took
between status words, and divides by the row groups that the six iterations
left out (60, 60, 48 and 36 row groups an iteration in steps 4 to 7, 1,224 in
all). It reports the quotient, rounded up, as ``row_group_cycles`` and fails
above 42. Any cycle beyond 40 a row group, scaled to the ten iterations of
the first block, is reported as ``iteration_stall_cycles``, and the run fails
unless it is 0. The sustained run gave 48,960 cycles over 1,224 row groups,
exactly 40 each.

Both checks were seen to fail on copies of the RTL in build/stall_check,
built with Verilator together with the testbench above and run with
``+test=workload +period_ns=8.695``:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - copy of the sequencer
     - cycles a position
     - row group, stall
     - first error
   * - one wait cycle when the next row group is in the other bank
     - 24,231 (passes)
     - 41 (passes), 80
     - 80 cycles in the iterations of positions 2 to 5 beyond a row group
       every 40
   * - row groups started every 43 cycles
     - 26,011 (passes)
     - 43, 6,120
     - 43 cycles a row group, over the budget of 42

The first copy is the kind of stall a bank conflict would add, and the
position figure alone would not have caught it.

Withdrawn shape in the build
----------------------------

``flow/macro_list.tcl`` builds the SRAM list from the kit's SRAM folder less
the shapes that the flow settings name as withdrawn, and the build fails at
each of these points if anything names the withdrawn shape:

==============================  ==========================================  =======================
what is searched                how                                         run by
==============================  ==========================================  =======================
RTL sources                     ``macro_list.tcl rtl``, comments stripped,  every flow target,
                                whole-word match. A macro of the RTL that   before synthesis
                                is not in the list also fails.
synthesized netlist             ``macro_list.tcl netlist`` on               ``make synth``
                                build/flow/synth.v
LEF read by the flow            only the LEFs of the shapes in use are      every flow stage
                                listed, so the withdrawn LEF is never read
databases                       ``scripts/check_database.tcl``: masters of  ``make check-layout``
                                every library and every instance, in the
                                checked database and every .odb under
                                build/flow
final netlist, DEF, hand-off    text search of every other file under       ``make check-layout``
LEF and Liberty, reports, logs  build/flow (the views are written to
                                build/flow/views)
GDS                             ``scripts/check_gds.py``: cell names of     ``make check-layout``
                                the final GDS and every other GDS under
                                build/flow
==============================  ==========================================  =======================

``make check-layout`` leaves out build/flow/bad, which holds damaged copies
for the floorplan check's own failure tests, and says so. The committed
abstract in views/ is not searched by it, but sign-off's rebuilt check
requires it to equal the built one, which is. The run record *Withdrawn SRAM
shape: the build refuses it* shows the RTL, netlist and GDS steps failing on
planted copies. The database and text steps were not run on a bad input.
