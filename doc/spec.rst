Jaufen-LDPC specification
=========================

Jaufen-LDPC is the key reconciliation decoder of the QKD post-processing chip.
It takes Bob's sifted key and Alice's syndrome, runs layered offset min-sum over
a spatially coupled quasi-cyclic (SC-LDPC) code in a sliding window, asks Alice
for punctured bits when a position fails its check, and hands the corrected key
to privacy amplification. It is one flat block, ``jaufen_ldpc``, in IHP SG13G2
at 115 MHz with about 32,000 standard cells and ten SRAM macros.

This document is the plan of record. What is seen at the ports and registers is
specified in the interface description (*Jaufen-LDPC interface*), and the
results of the design review are kept in *Jaufen-LDPC design review*. The
reference model in ``model/`` follows this document bit for bit.

Sizes
-----

==============================  =========  ======================================
quantity                        value      derivation
==============================  =========  ======================================
lanes (``LANES``), circulant Z  32         one circulant is one memory word
block columns a position        64         64 x Z = 2,048 bits a position
row groups a position           12         12 x Z = 384 syndrome bits
edges a row group               16         64 columns x 3 edges / 12 row groups
window                          5          positions t to t+4, 60 row groups
coupling memory                 2          rows of t touch columns of t-2..t
posterior slots                 8          t-2 .. t+4 and the slot being loaded
syndrome slots                  8          position n in slot n mod 8
message words                   960        60 row groups x 16 edges
reveal round count              20 bits    65,533 positions x 15 rounds =
                                           982,995, below 2^20
passed count                    16 bits    at most 65,533 positions
==============================  =========  ======================================

The code
--------

Position t owns 64 block columns and 12 row groups. A row group holds Z rows,
and row i of a row group is handled by lane i. Each block column c of position
t has exactly three edges, one in a row group of each of the positions t, t+1
and t+2. We call the edge in position t+k's row group the component k edge of
the column (k = 0, 1, 2). Seen from a row group of position p, its edges go to
columns of positions p, p-1 and p-2.

Each edge carries a row number r(k, c) in 0..11 and a shift s(k, c) in
0..Z-1. Row i of row group (p, r) contains bit ``(i + s) mod Z`` of column c
of position p-k, for every edge (k, c) with r(k, c) = r. The rows are assigned
as

.. math::

   r(k, c) = (\pi_k(c) + 4k) \bmod 12

where each pi_k is a fixed permutation of 0..63. Each component puts six edges
in four of the rows and five in the other eight, and the offset of 4k rotates
the heavy rows, so that every row group has exactly 16 edges. The permutations
and the shifts are drawn by ``model/ldpc_code.py`` from a fixed seed. A
permutation that puts a column's three edges in one row is drawn again, and
shifts are chosen so that the graph, lifted over six positions, has no cycle
of length four or six. The same script
writes ``rtl/code_table.sv``. Within a row group, edges are listed in order of
k (0 first) and then c.

The parity target of row i of row group (p, r) is the syndrome bit that Alice
sends for it. Alice computes it over her own key with the same rows, so Bob's
decoder drives each row's parity towards Alice's syndrome bit.

The key block is terminated at both ends. Positions -2 and -1 (before the
first) and positions N and N+1 (after the last, N being the block length) are
known to be all zeros. Alice sends the syndrome of positions 0 to N+1, so the
row groups of the two terminating positions are checked too. Row groups of
positions above N+1 do not exist.

Number formats
--------------

=================  ======================  =====================================
value              format                  range
=================  ======================  =====================================
channel value      6-bit two's complement  +M for a received 0, -M for a 1,
                                           0 for a punctured bit
posterior P        7-bit two's complement  -64..+63, saturating
pin flag           1 bit                   stored beside P (8 bits a lane)
variable-to-check  7-bit two's complement  -63..+63, saturating
check-to-variable  4-bit sign-magnitude    -7..+7, zero stored as ``0000``
=================  ======================  =====================================

A positive value means that the bit is more likely 0. The hard decision of a
lane is the sign bit of P, so P = 0 decides 0. A pinned bit is stored as P =
+63 (for 0) or -63 (for 1) with its pin flag set.

Decoding arithmetic
-------------------

A row group is processed in a read pass and a write pass over its 16 edges.
For each edge, the lane sees the posterior byte of its row (after the forward
rotation) and the stored check-to-variable message c2v of that edge and row.

Read pass, for each edge e:

* If the edge goes to a final column (a column of position t-2 or t-1 of the
  current window step), or the lane's pin flag is set, the lane sends a fixed
  message: v2c = -63 if P < 0, else +63.
* Otherwise v2c = sat63(P - c2v), where c2v is 0 while the row group is fresh
  (see below) and sat63 clamps to -63..+63.
* The lane stores v2c and the pin flag in entry e of its 16-entry buffer, and
  updates its tracker with m = ``|v2c|`` and s = sign(v2c). On the first edge the
  tracker starts as min1 = m, index = e, min2 = 63, parity = s. On the others,
  if m < min1 then min2 = min1, min1 = m and index = e; else if m < min2 then
  min2 = m; parity = parity XOR s.

Write pass, for each edge e, in the same order:

* other = min2 if e = index, else min1.
* magnitude = min(7, max(0, other - offset)), with the offset from the
  working registers (reset value 1).
* sign = parity XOR sign(v2c of e) XOR the row's syndrome bit. A zero
  magnitude is stored with sign 0.
* If the lane's entry has its pin flag set, the new posterior is the stored
  v2c (+63 or -63) with the pin flag set. Otherwise the new posterior is
  sat64(v2c + c2v_new), clamped to -64..+63, with the pin flag clear.
* The new c2v is written to the message store and the new posterior to the
  posterior store, except for an edge to a final column, where neither is
  written.

Because every row group has at most one edge to each column, no posterior word
is read twice in one row group. Ties in the tracker give the same results in
any edge order.

Window schedule
---------------

A key block of N positions (N from 1 to 65,533) is decoded in N window steps.
Step t covers the row groups of positions t to t+4 that exist, that is up to
N+1. Columns of t-2 and t-1 are read but final.

#. The step waits until positions t to min(t+4, N+1) are loaded and their
   syndromes have arrived.
#. It runs ``ITERATIONS`` layered iterations. One iteration processes the row
   groups in order of position (t first) and then row (0 to 11).
#. The check pass recomputes the parity of every row of position t's 12 row
   groups from the hard decisions, XORed with the syndrome. These rows touch
   only columns of t-2, t-1 and t, which are final from now on, so each row is
   checked once, with its bits settled. At the last step (t = N-1) the check
   also covers the row groups of N and N+1.
#. If a row fails, reveal rounds for t follow (see *Reveal loop*).
#. Position t's columns become final for the two following steps, position
   t+5 is admitted, and every position whose verdict is now complete is
   output with its status.

Each bit of position t is in one row of t's, t+1's and t+2's row groups. Two
wrong bits of t in one row of t's own groups cancel there, so t's verdict
waits for the checks of t+1 and t+2. Position t is output after step t+2, as
passed only if the rows of t, t+1 and t+2 all passed (at the last step, the
rows of N and N+1 stand in for the later checks). Passed means that these rows
match Alice's syndrome, and a passed position can still differ from Alice's
key. Wrong bits of t can cancel in every one of these rows together with
wrong bits of t+1 or t+2, and those show no earlier than in the rows of t+3.
Some patterns of wrong bits within t alone show in no row at all, because
t's 2,048 bits lie in only 1,152 rows. Position t's 64 words stay in their
posterior slot until it is output, because the slot is only reloaded for
position t+8.
When a check fails after the last round, the positions still waiting for their
verdict hold a bit in a failed row and are output as failed too (see *Failed
block*).

A row group's 16 message words are reused by the row group that replaces it
in the window: row group (p, r) uses message words ``16 x ((p mod 5) x 12 + r)``
to that plus 15. Each of the 60 row groups has a fresh flag, set when its
position is admitted and at core reset. While the flag is set, the read pass
uses c2v = 0, and the row group's first write pass clears it. No cycles are
spent clearing the message store.

Block start and end
-------------------

The block-start command copies the shadow registers into the working
registers, clears the failed state and the block counts, builds the puncture
map and writes positions -2 and -1 as pinned zeros (+63 with the pin flag) into
slots 6 and 7.
Positions 0 to 4 count as admitted at block start, so all their row groups
start fresh. Those below N are loaded from ``key_in``, and N and N+1 are
written as pinned zeros when they are admitted. Position p goes into posterior
slot p mod 8 once position p-8 has been output and step p-6 is done. The second
condition matters only at the start, because positions -2 and -1 are never
output but stay final for steps 0 and 1. The block ends when
the status word of position N-1 has been accepted on ``key_out``.

Puncturing and reveal
---------------------

The reveal schedule is a list of up to 512 entries, each naming one bit of a
position: entry bits [10:5] are the block column and bits [4:0] the lane. The
first P entries (register ``PUNCTURED``) are punctured in every position of the
block. Block start builds a 64-word puncture map in the window state memory,
word c holding one bit per lane of column c. The input stage writes channel
value 0 for every punctured bit. Entries are expected to be distinct. A
repeated entry punctures its bit once and is revealed twice with the same
value.

Reveal loop
~~~~~~~~~~~

When position t fails its check, reveal round k (k = 1, 2, ...) covers entries
(k-1) x R to min(k x R, P) - 1, R being ``REVEAL_SIZE`` (1 to 32).

#. If k exceeds ``ROUND_LIMIT`` or no entry is left, t fails (cause 1).
#. Otherwise the decoder sends a reveal request for round k of position t and
   waits for the answer. A timeout ends the round and t fails (cause 2).
#. The answer's revealed-values word carries bit j for entry (k-1) x R + j.
   Bits beyond the last entry of the round are ignored.
   Each revealed bit is pinned into the posterior store with one masked write
   (+63 for 0, -63 for 1, pin flag set), with the edge pipeline drained.
   The other lanes of the word keep their values, because the bit masks select
   the lane's eight bits.
#. Decoding resumes from the saved check messages for ``REVEAL_ITERATIONS``
   iterations over the whole window, as in step 2 of the window schedule, and
   the check pass runs again.

Failed block
~~~~~~~~~~~~

Once a position has failed (cause 1 after its last round or with no entry
left, or cause 2 by a reveal timeout), the decoder cannot rely on the rest of
the block. Position t's columns are final with at least one wrong bit
among t-2, t-1 and t, and those bits sit in rows of the following positions,
where they would either spend every reveal round of a correct position or be
matched by a wrong flip. The block is therefore marked failed. Position t
keeps its own cause (1 or 2). Positions t-2 and t-1, whose verdicts waited for
t's rows, and every position after t are output as failed with cause 3 and the hard decisions it holds at
that moment. No further iterations, checks or requests are made for the block,
and answers that still arrive are dropped. A request that is still offered on
``rvl_out`` when the block fails stays offered until it moves, as the link rule
requires, even after the block has ended. It is abandoned: once it moves it is
not outstanding, starts no count and is not sent again, its answer is dropped,
and no other request is offered before it has moved. Positions not yet loaded are still
taken from ``key_in``, so the upstream link never hangs, and go straight to
the output in order. A position that was already loaded when the block failed
goes out with its current posterior's hard decisions, one loaded later with its
channel values' (a punctured bit decides 0).

The status word's round count gives the rounds whose answers were pinned, so
a position that failed by timeout in round k reports k-1.

Block counts
------------

Software sets ``PUNCTURED`` and ``MAGNITUDE`` for each key block from the
channel it sees, and needs an early sign that the channel has moved. The
reveal rounds a block spends are the quickest such sign. In *Decoder operating
range* (section *Results*), 32 blocks of 12 positions spent 40 rounds at 0.8%
QBER and 159 at 1.4%, and the share of positions that pass collapses between
1.0% and 1.4%. Those are rounds requested. Every answer arrived in that
study, so each requested round was pinned, whereas a position whose answer
times out pins one round fewer than it requests. Both figures are in the
status words, but those go to privacy amplification on ``key_out`` and never
reach software. Release 1.1 therefore
adds two read-only registers that sum the status words of the current or last
block.

``REVEAL_ROUNDS`` adds the round field of every status word accepted on
``key_out``, and ``PASSED`` counts the accepted status words with bit 31 low.
The counts move only while a block is active, because status words are output
only then, so after the block's last status word they hold its totals until
block start clears them. In a failed block, the positions output as failed add
the rounds they report (a position that failed by timeout in round k adds k-1,
and positions t-2 and t-1 keep the rounds they spent before t failed) and are
not counted as passed.

Link protocol
-------------

The decoder asks for everything that arrives on ``syn_in``. It sends two kinds
of request on ``rvl_out``, and the peer answers each request, in request
order, with a header word equal to the request word followed by the payload.

=============  ==========  =======================================
field          bits        value
=============  ==========  =======================================
kind           [31]        0 syndrome request, 1 reveal request
session        [30:24]     ``SESSION`` working register
tag            [23:20]     request counter, +1 for each request sent
round          [19:16]     k for a reveal request, block number for a
                           syndrome request
position       [15:0]      sequence number of the position in the block
=============  ==========  =======================================

The tag is reset only by a core reset. The block number counts the block
starts since the core reset, from 0 for the first block, and wraps at 16. A
request is sent, and outstanding, from the clk edge at which it moves on
``rvl_out``. While it is still offered there it is neither, so it runs no
timeout and no answer can match it.

A syndrome answer carries 12 words, word r holding the syndrome of row group
r, bit i for row i. A reveal answer carries one revealed-values word.

Outstanding requests are kept in request order. The receiver expects a header
whenever it is not inside a payload. A header is accepted only if it equals the
oldest outstanding request word. Any other word, including a word that arrives
with nothing outstanding, is dropped. Each dropped word increments the
``DROPPED`` register and sets the dropped-word interrupt status. The payload
words of a dropped answer are matched as headers too, so one that happens to
equal the oldest outstanding request word is taken as its header. Because the
header holds the session, an answer to a request made before a core reset is
dropped once software has changed ``SESSION``.

Within a session, the tag tells apart the requests of one block and the block
number those of the last 16 blocks. A late syndrome answer can therefore be
taken for a later block's request only once 16 blocks, or a multiple of 16,
have started since its own block, and only if its tag and position match as
well. Inside its own block, a late answer to a request that was sent again can
match a repeat of the same position 16 requests later. It then carries that
position's syndrome, as the repeat's answer would, so it is taken in the
repeat's place. A reveal request carries its round instead of the block number,
but a late reveal answer is never taken for a later block's. A block sends a
reveal request only once the answers to its own syndrome requests have been
accepted, and the peer answers in request order, so the late answer arrives
first, while no reveal request is outstanding, and is dropped.

For example, block A sends eight syndrome requests (tags 0 to 7) with
``RETRY_LIMIT`` 0 and fails by timeout, and block B sends eight more (tags 8 to
15) and fails the same way. Block C then asks for positions 0 to 2 with tags 0
to 2, as A did, but with block number 2 where A's words carried 0. When the
peer's backlog arrives, A's and B's answers are dropped and counted, and C
takes its own.

Syndrome slots
~~~~~~~~~~~~~~

Position n's syndrome is kept in slot n mod 8. Its request is sent once the
slot is free, that is once the rows of position n-8 have been checked, so up
to eight positions ahead of the oldest position whose rows are not yet
checked. A slot is reserved
before its request is sent, so ``syn_in`` is never stalled for lack of room.
A reveal request is offered only when no syndrome request is outstanding or
offered, and while it is offered or outstanding no syndrome request is
offered, so a reveal request is always alone.

Timeout and retry
~~~~~~~~~~~~~~~~~

A counter runs while any request is outstanding and restarts when a request is
sent to an empty queue, when a header is accepted and when requests are sent
again. A peer that holds ``rvl_out_ready`` low therefore delays the count
until it takes the request. The restart is clk edge 0: the edge at which the
request moves, or the edge after the one that took the accepted header. A
header is matched in the cycle after the edge that takes it on ``syn_in``, so
one taken by edge ``TIMEOUT`` is accepted and a later one is dropped. The
timeout covers only the wait for headers, so the peer must send an answer's
payload words right behind its header. If no header is taken by edge
``TIMEOUT``, at edge ``TIMEOUT`` + 1:

* if the outstanding request is a reveal request, the round ends and the
  position is output as failed (cause 2);
* otherwise every outstanding syndrome request is sent again, oldest first,
  with new tags. ``rvl_out_valid`` rises for the first repeat at edge
  ``TIMEOUT`` + 2, or at the edge after a request still offered there has
  moved, and the count restarts when that repeat moves. A timeout that comes
  before every repeat has moved sends the outstanding requests again from the
  oldest, and counts as another repeat. The timeout that follows the
  ``RETRY_LIMIT``-th repeat without any accepted header (the first timeout when
  ``RETRY_LIMIT`` is 0) marks the block failed, with cause 3 for every position
  whose verdict is not yet complete. A step that is running stops at the end
  of a row group.

Edge pipeline
-------------

The pipeline runs from posterior and message address to posterior write-back
in ten stages. A row group's reads start only after the previous group's last
write, because both stores are single-port and the next group can read a
column that this group writes.

=====  ===============================================  =====================
stage  read pass                                        write pass
=====  ===============================================  =====================
1      posterior and message address, bank decode
2      SRAM read
3      read data register, bank mux in front of it
4, 5   forward shifter
6      v2c, tracker update, buffer write
7                                                       buffer read, new c2v
                                                        and new posterior
8                                                       message write
                                                        register, inverse
                                                        shifter
9                                                       inverse shifter
10                                                      posterior write
                                                        register
=====  ===============================================  =====================

The message read of an edge is issued two cycles after its posterior read, so
that c2v reaches the lane together with the rotated posterior and needs no
delay registers. The table gives the budget of at most 2d + 10 = 42 cycles a
row group of d = 16 edges. The sequencer starts a row group every 2d + 8 = 40
cycles, because the write pass follows the tracker's last update directly and
the next group's first read goes out in the cycle after this group's last
posterior write. One iteration over 60 row groups then takes 2,400 cycles and
a window step of ten iterations 24,000. The check pass reads the 12 row groups
of t back to back, 16 reads a group with no write pass, 192 cycles plus about
20 of pipeline latency and the registered OR tree. A step therefore takes
about 24,210 cycles against the limit of 28,000 a position, a margin of 13%.
The last step of a block checks 36 row groups.

Loading a position (64 writes), output (64 reads) and pin writes share the
posterior port with the passes. Loads and output take the port in any cycle
that no pass uses, including while no row group is in flight. Pin writes are
made only with the pipeline drained.

Memories
--------

=================  ==========================  =================================
store              macros                      organization
=================  ==========================  =================================
posterior          4 x 512x64                  512 x 256, lanes 8m..8m+7 in
                                               macro m; slot x 64 + column
check messages     4 x 512x64, two banks       1,024 x 128; bank = address bit
                                               9; lanes 0..15 in the low half,
                                               16..31 in the high half
reveal schedule    1 x 512x32                  entry i at address i
window state       1 x 512x32                  see below
=================  ==========================  =================================

All macros are RM_IHPSG13_1P_512x64_c2_bm_bist or
RM_IHPSG13_1P_512x32_c2_bm_bist. The release withdrew the 1,024 x 64 macro
that the message store was first planned on, so each bank is a pair of 512x64
macros split by bit half. The rebanked store keeps the address map and the
pipeline depth. The bank select is decoded from address bit 9 into the two
pairs' chip enables in stage 1, and the read data of the two banks is muxed in
front of the stage 3 register, so no stage is added. A build script derives
the macro list from the kit without the withdrawn macro and fails the build if
any instance names it.

Window state map:

=============  ==================================================
address        contents
=============  ==================================================
16 s + r       syndrome slot s (0..7), row group r (0..11)
128 + c        puncture map, column c
192 + s        status word of the position in posterior slot s
=============  ==================================================

Posterior bytes are ``{pin, P[6:0]}``, lane i of a word in bits 8i+7..8i.
Message words hold lane i's c2v in bits 4i+3..4i, ``{sign, magnitude}``.

Clocks and resets
-----------------

=====  ========  ============  ==========  ====================================
clock  port      functional    scan shift  logic
=====  ========  ============  ==========  ====================================
core   ``clk``   8.695 ns      40 ns       everything but the AHB front end
AHB    ``hclk``  20 ns         40 ns       AHB-Lite slave, bridge front half,
                                           ``irq``
=====  ========  ============  ==========  ====================================

The clocks are asynchronous. In functional mode each clock runs at its
functional period, at any phase to the other. An AHB transfer is captured on
hclk and carried to the core by a four-phase request and acknowledge handshake
through ``sync_2ff`` synchronizers, with address, data and read data held
stable while they are sampled. All registers live in the core domain.

``rst_n`` resets the core domain. It is asserted asynchronously and released
through ``reset_sync`` on clk. The core's synchronized reset is passed to the
hclk domain through ``sync_2ff`` on hclk, where it forms the core-reset flag.
While that flag is set, the AHB slave ends a waiting transfer and every new
one with an ERROR response and drops its request. A transfer whose
acknowledge has already been seen completes normally, which is why the core's
read data register has no reset. After a core reset the core side takes a new
request only after it has seen the request line low. The core reset returns
the registers to their reset values and sets every fresh flag. The memories
are not cleared.

``hresetn`` resets the AHB front end. The AHB system asserts it asynchronously
and releases it on an hclk edge, so it is used without a synchronizer and its
recovery and removal are timed against hclk. The slave therefore takes an
address phase in the first cycle after release. A transfer cut by ``hresetn``
may or may not have taken effect in the core. A new request waits until the
acknowledge of the old one has been seen low.

Minimum reset lengths, in functional mode:

* ``rst_n``: 100 ns, five hclk periods. The core-reset flag needs up to three
  hclk edges to be set, and must be set before the core leaves reset, so that
  a request raised before the reset is dropped on the hclk side.
* ``hresetn``: one hclk period. It clears only flops that it resets
  asynchronously.

Both resets may be asserted together, in either order, and released in either
order.

Test
----

Full scan with 16 chains, 15 on clk and one on hclk, never mixing clocks.
``scan_en`` selects shift and enables every clock gate (``sg13g2_slgcp_1``
behind ``clock_gate``, through its SCE pin). ``test_mode`` makes both reset
synchronizers pass their raw reset. No chain ends on a synchronizer's first
stage. The scan ports stand in the RTL, with ``scan_out`` tied low until the
chains are stitched in the flow.

Floorplan and clocking
----------------------

The die is an L, the bounding rectangle less its northeast quarter, where the
privacy amplification engine sits. The core lies one die ring inside the die
on every edge, the notch's two edges included. Utilization, counted as
standard cells plus macros over the L's core area, starts at 52%. The
posterior column sits at the east end of the south arm and the message column
at the west of the north arm, each two pairs of macros whose pin edges face a
shared channel. In the message column a pair holds the same bit half of bank 0
and bank 1, so their read data pins face each other and the bank mux sits
between them. Read data registers, write registers and the bank mux are placed
in the channels. The shifters sit between the posterior channels and the
lanes, and the lanes at the inner corner between both stores. The two 512x32
macros sit on the south edge in the west half. Link pins, clk and rst_n are on
the west edge, ``key_out`` on the notch's edges, and AHB, ``irq`` and test
pins on the south edge.

The SRAM read data arrives 6.4 to 6.7 ns after the clock at the slow corner,
so the read data register sits at the macro pins with only the bank mux in
front of it. SRAM inputs need about 1.0 ns of hold at the slow corner and 0.4
ns at the fast one, while address and write data have about 5 ns of setup to
spare. The SRAM clock pins are therefore fed from their own short branch,
about 1.2 ns ahead of the registers at the slow corner.

The registers' own clock arrivals must stay within a skew of 0.6 ns at the
slow corner, 0.45 ns at the typical and 0.3 ns at the fast one. The bound
comes from the SRAM inputs. At the low end of the SRAM window (1.0 ns ahead of
the registers' mean) the address and write data keep their 1.0 ns of hold only
through the launching register's clock-to-output time, about 0.3 ns at the
slow corner. A launching register that sits half the skew ahead of the mean
must still meet that hold, so the skew is at most twice the clock-to-output
time. The fast corner has about half the slow corner's delays, and the
typical corner lies between. hclk, whose tree has about a hundred registers,
keeps its skew under 0.1 ns at every corner. Registers in the message
channels are clocked from the channel's own mouth, since a clock wire cannot
cross an SRAM from north to south.

Every data net keeps its transition under 1.2 ns in both modes. The cell
library's delay tables step from 1.263 ns straight to their last point at
2.507 ns, which is also its transition limit, so a slower edge would be timed
from one coarse interval of the table. The SDC of each mode sets the limit,
and the flow repairs to it after placement, after the clock tree, on the
global routes and in the ECO rounds.

Signals use Metal2 to Metal5. The grid has Metal1 rails, Metal5 horizontal
straps that also cross the SRAMs' Metal4 supply pins, and TopMetal1 vertical
straps, which are the block's supply pins. The block draws nothing on
TopMetal2.

Release 1.1 ECO
---------------

From release 2.0 the block counts stand in the RTL, and the block is laid out
whole. This section gives how release 1.1 itself was built, which the
Makefile of commit 1ac7030 still does (``make eco-signoff``).

Release 1.1 (*Block counts*) is built as an ECO on the routed database of
release 1.0, so that the placement, clock tree and routing that 1.0 signed off
stay as they are. The 1.0 RTL, testbench and flow scripts are kept, and
``make`` still rebuilds the 1.0 database first. The RTL, model, case and
testbench changes are patches in ``eco/reveal_counts``, which ``make
eco-source`` applies to a copy of the sources in ``build/eco/src``.

The patched RTL is synthesized with 1.0's script and settings, and the new
netlist is compared with 1.0's register by register (``eco/netlist_diff.py``).
Registers are matched by name. Both netlists are simulated under one
bit-parallel stimulus of 4,096 patterns at several one-probabilities, and a
register whose input pins keep their values in every pattern counts as
unchanged. The comparison only selects what to copy. The final netlist is
proved equal to the new one by sign-off's equivalence check. The difference is
then:

=============================  =======
item                           count
=============================  =======
registers added                58
registers changed              21 (``bridge_read_data[19:0]``, ``bridge_error``)
cone gates to copy             381
old gates shared by the cones  81
=============================  =======

``eco/apply_patch.tcl`` copies the cones into 1.0's final database. A cone
input that an old gate already computes, with the same value in every pattern
and from the same registers and ports, is taken from that gate, or from the
nearest buffer behind it that has room for another load. The changed
registers' data pins move to their new cones, and the gates of the old cones
that then drive nothing are removed with their antenna diodes. There are no
spare cells in 1.0, so the new cells take free sites. Each one is first set
at the mean place of the cells it connects to, which lies beside the register
file and the AHB crossing, and then legalized with every start cell locked.
No net is filled beyond seven loads, which leaves room for the antenna diode
that the route may add, and a net that is already full hands its nearest
loads to a new buffer.

The new registers are scan registers on clk. Each one hangs on the nearest
register leaf of the clk tree whose path from the port passes only buffers
and that has room for another sink, so no clock gate comes between. They are
stitched in order of place into the chain that holds the nearest register,
which is chain 0. The wires of every net whose pins changed or moved are
destroyed and routed again, and the rest stay. Two repair rounds then follow
as in 1.0 (setup, hold, and the drive step on the extracted parasitics),
followed by fill, GDS and the views.

The ECO's own targets, goals of its sign-off configuration, come from the
difference above:

=================  =====  ===================================================
figure             bound  derivation
=================  =====  ===================================================
``cells_moved``    0      every start cell is locked while the new cells are
                          legalized
``cells_added``    878    the 439 cells of the difference (381 gates and 58
                          registers), with at most one split, hold or drive
                          buffer for each
``nets_rerouted``  3,292  the 1,646 signal pins of those cells, each on a net
                          of its own, doubled for the nets that the sweep,
                          the splits and the repair rounds touch
=================  =====  ===================================================

Low-power derivative (release 1.2)
----------------------------------

This derivative is built from the sources of commit 1ac7030 (``make
lp-signoff``). It sits on release 1.0's outline and has not been carried over
to release 2.0's sources or outline.

Release 1.2 is a new implementation of 1.1's function that chip integration
can drop in where 1.1 sat, with less power and with spare cells for
metal-only changes. Its sources are 1.1's patched sources (``make
eco-source``), and its RTL does not change. The block's flow builds it again
from synthesis, with ``VARIANT=lp`` (lp/lp.mk) selecting the settings in
``flow/settings_lp.tcl``, the spare cells and the derivative's clock tree.
Drop-in means four things:

* the outline, pins, pin order and LEF abstract are 1.0's, power grid
  included (``views/jaufen_ldpc.lef``),
* the port budgets are 1.0's,
* the clk and hclk insertion delays of the Liberty views (min_clock_tree_path
  and max_clock_tree_path at each corner) lie within 0.1 ns of 1.1's, so the
  chip's tree and its link timing need no change,
* the clock ports' pin capacitance lies within 10% of 1.1's.

Its own targets are 102 mW on the workload at the typical corner in func
mode, 28 mW in the clock network, and no more cycles per coupled position
than 1.1's 24,211.

Where 1.1's power goes
~~~~~~~~~~~~~~~~~~~~~~

1.1 draws 113.5 mW on the workload (sign-off's power check, typical corner,
in the baseline run of runs/baseline-1.2.rst as in 1.1's release run):
clock network 37.8 mW, registers 33.5 mW, other logic 12.2 mW and the SRAMs
30.0 mW. ``scripts/clock_power.tcl`` sorts the clock network by its place in
the tree and sums sign-off's power of each cell (runs/power-breakdown-1.1.rst
has the method and the full table). Input capacitance is the cells' clock
inputs, wire capacitance that of the nets they drive, from sign-off's typical
SPEF:

=============================  =====  ================  ========  =======  ======
kind                           cells  sizes             input pF  wire pF  mW
=============================  =====  ================  ========  =======  ======
port and root buffers          2      buf_16            0.035     0.164    0.06
SRAM branch (lead)             18     buf_16            0.312     0.891    0.49
delay and balancing buffers    84     buf_16            1.456     1.727    1.92
branch buffers                 255    buf_16            4.421     7.868    8.36
leaf buffers                   966    buf_16            16.747    14.107   22.67
buffers under clock gates      1,631  buf_16            28.275    32.719   0.89
clock gates                    519    slgcp_1           2.617     2.557    1.06
dummy loads                    604    inv_1 to buf_16   5.389     0        2.32
total                          4,079                                       37.77
=============================  =====  ================  ========  =======  ======

Each clock edge reaches about 9,150 registers, spread over the 4.36 mm2 L, of
which 4,320 sit behind the 519 clock gates. With the kit's fanout limit of 8
on clock nets too, a tree for these sinks needs about 600 leaf buffers for
the 4,833 free registers, about 160 branch buffers above them and the gates,
a short SRAM branch and a root chain, all switching at 230 million edges a
second. A leaf that drives eight nearby clock pins (about 40 fF) keeps its
edge under 0.1 ns at the typical corner as a buf_2 or buf_4. Priced with the
kit's typical energy tables, such a tree costs about 10.5 mW.

1.1's tree costs more for four reasons. Every tree buffer is a buf_16, which
takes 0.072 pJ an edge against 0.018 pJ for a buf_4, with 17.3 fF of input
against 3.9 fF, so the 1,325 full-rate buffers spend 22 mW before they drive
anything. Its nets are half full (5.8 loads a leaf, 3.7 a branch). The 604
dummy loads and 84 delay buffers, which the tree builder adds to balance
latencies, cost 5.1 mW together. Each of the 512 lane entry gates, which
clocks eight registers, sits above three buf_16. Those cost little power,
since a lane gate passes about one edge in 42, but 70,000 um2 of area.

Clock tree
~~~~~~~~~~

The tree is designed from the sink groups that the floorplan and the data
flow make (``flow/clock_lp.tcl``, ``flow/clock_leaves.tcl``):

===================  =========  =================================================
sink group           registers  clocking
===================  =========  =================================================
free registers       4,288      TritonCTS clusters of at most 8 within 60 um, each
                                under a buf_4 leaf, below an H-tree of buf_16 at
                                1.0's spacing of 100 um
lane entries         4,096      512 gates, each driving one buf_4 leaf at its
                                eight registers' centre and placed beside it; the
                                gates are sinks of the tree like leaves
control gates        224        7 gates of 32 registers, each driving a buf_8
                                beside it and four buf_4 leaves below that, fed
                                by a feed of its own
message strips and   441        leaves of their own (buf_4, two levels), fed at
posterior channels              the strip's or channel's mouth
spare registers      101        ordinary sinks of the free tree
SRAM clock pins      10         five pairs, each fed from an early tree buffer
hclk                 104        its own small tree, root split in two
===================  =========  =================================================

A lane entry's eight registers spread over about 200 um, because each bit
sits with the lane logic that reads it, so the gate, the kit's only
slgcp_1, cannot drive them itself. Driven directly, their clock pins would
see 0.32 ns edges at the typical corner against the 150 ps limit. One buf_4
a gate replaces 1.1's three buf_16. No dummy loads are used, and there are
no balancing buffers inside the tree.

The tree is evened out in these steps, at the clock stage on placement
estimates and again on the global routes:

1. Free leaves whose registers arrive more than 0.1 ns before the median get
   one more buf_4 stage, a leaf whose own stage is 0.06 ns slower than the
   typical stage takes the next size up (buf_2 to buf_16), and a leaf whose
   input arrives late behind a long feed moves to an earlier tree buffer
   within 300 um.
2. On the global routes, the free registers' tree takes buf_16 stages at its
   root until it meets the gated registers' mean within half a stage, as in
   1.0. Placement estimates put the lane entries 0.2 ns early and the routes
   put them late, so leaves behind gates are left to this step.
3. The strips, channels and control gates are fed from the tree buffer whose
   arrival, plus the feed, comes nearest the registers' mean.
4. The SRAM branch aims its earliest pin 1.0's lead ahead of the latest
   register.
5. On the global routes only, a stage that step 1 gave an early leaf comes
   out again when its registers have come out 0.3 ns or more after the
   median, since the feeds and the free tree's delay moved the leaf's input.
   In the fourth development build one leaf behind a late group's feed and
   two such stages was the latest register, 0.48 ns after the median at
   slow, and the root delay could not bring it to 1.0's target.
6. The root delay brings the latest register to 1.0's insertion delay.

The insertion delay that the chip's tree is balanced to is set at the root,
ahead of every branch, where OCV's common-path credit covers it. The port
drives a buf_16 port buffer, and a chain of buf_4 stages beside the tree's
root follows it, whose last stage is a buf_16.

The clk pin capacitance that the chip sees is the port wire's and the port
buffer's. In 1.1 the wire is 67.0 fF in the flow's slow extraction (before
the corner's 1.12 scaling), 25 fF of it coupling to a signal net that the
router happened to run beside it. In the first development build of 1.2
the root chain's output ran 277 um on the Metal5 track next to the port
wire and added 31 fF, so that the pin read 118 fF at slow against 1.1's 91.
A load that depends on the neighbours the router picks cannot be held
within 10%, so the port net and the chain's nets take a spacing rule of
twice the layers' spacing (``clock_tree(spacing)``). The port load is then
the wire's own: in a trial reroute of that build, the spaced port wire of
541 um read 50.6 fF with no coupling, 0.0935 fF/um, on Metal5 and Metal4;
the third development build routed it on Metal3 and Metal2 at 0.106 fF/um.
The port buffer sits at (568.32, 945.0), 130 um east of 1.0's place, for
about 670 um of wire, which was to hold the pin within 10% on either pair
of layers. The release run's wire read 71.5 fF on Metal3 and Metal2 and the
pin 100.8 fF at slow, +10.4%: the buffer's pin adds 20.7 fF to the Liberty
figure, not the 16 fF that the sizing took from 1.1, so the wire should be
about 75 um shorter (open). The spacing also keeps the chain's edges free
of crosstalk. The flow's estimates on the global routes do not see the
spacing rule, so they read the port and root nets slower than extraction
does (0.14 ns at slow in the release build), which the root delay and the
SRAM branch, both tuned on those estimates, do not allow for (open). The
number of stages is chosen so that the latest register arrives where 1.0's
did at the same flow stage (same estimates, same port driver): 3.167 ns at
the slow corner after the tree and 3.042 ns on the global routes, before
1.0's 2.993 ns after extraction. The SRAM branch aims at 1.0's earliest SRAM
pin at each stage (1.621 and 1.535 ns, then 1.507 ns). The Liberty's
max_clock_tree_path is the latest clock sink's nominal arrival and its
min_clock_tree_path the earliest's (in 1.1 an SRAM pin), so matching these
two figures at each corner is what keeps the views within 0.1 ns of 1.1's.
Each stage writes them to ``cts_insertion.txt`` and ``tuned_insertion.txt``
and the arrivals by sink group to ``*_sink_groups.txt``.

The keeps are those of the block. Register skew stays within 0.6, 0.45 and
0.3 ns at the slow, typical and fast corners (hclk 0.1 ns). The SRAM clock
pins lead the registers' mean by 1.0 to 1.5 ns at the slow corner. Clock pins
keep their edge within 150 ps at the typical corner. Setup closes at 115 MHz
with OCV and uncertainty, hold at the slow and fast corners, and the
electrical limits hold. Clock nets route on Metal2 to Metal5 like signals,
and the global router takes the long feeds of the SRAM branch and the strips
to Metal4 and Metal5. Trunks get no non-default rule, as in 1.0.

Estimated savings, from trial 7 of the tree on 1.0's placement (clock stage,
placement parasitics, ``scripts/power_estimate.tcl`` with 1.1's workload
activity, runs/clock-trials-1.2.rst), which had no leaves under the lane
gates yet (those cost about 0.2 mW at the gates' activity):

=========================================  ==========  ===========================
change                                     saving mW   kept by
=========================================  ==========  ===========================
leaves buf_4, sized by balancing           15.5        leaf sizing, edge limit
no dummy loads                             3.2         leaf balancing
one buf_4 under each lane gate             0.7         gated and free means
no balancing buffers in the tree           1.7         root delay, free tree root
clock network, estimate                    about 18    37.8 to about 20 mW
=========================================  ==========  ===========================

The branch buffers stay buf_16 (8.8 mW in the trial), because the H-tree's
long wires set both the skew and the fast corner's share of the insertion
delay, which must match 1.1's. Trials with smaller tree buffers or longer
spacing were cheaper by 4 mW but put 0.55 of the slow corner's latency at the
fast corner, against 1.0's 0.52, which no root chain can correct.

Budget of the total
~~~~~~~~~~~~~~~~~~~

The clock network at about 20 mW leaves 113.5 - 37.8 + 20 = 95.7 mW, under
the 102 mW goal with about 6 mW to spare, so the total goal rests on the
clock tree. The release run's sign-off measured 20.6 mW in the clock
network and 96.7 mW in all (runs/release-1.2.rst). The other changes are small and go either way:

==================================================  ============
item                                                estimate mW
==================================================  ============
101 spare registers clocked every cycle             +0.4 (registers) +0.2 (leaves)
670 spare gates and 314 ties, inputs tied           0 (leakage only)
hold buffers, with the tree's new skew              -0.1 to +0.3
sizing down cells with slack at every corner        -0.5 to -1.0 (not planned)
==================================================  ============

Sizing down on the routed database was not needed for the goals and is not
done. RTL savings are held over for a later release, since the RTL of 1.2 is
1.1's. The free registers draw 26.6 mW of their own clock pin energy, and the
biggest parts of it are idle most cycles:

===============================================  =========  =============
registers                                        today mW   saving mW
===============================================  =========  =============
forward and inverse shifter stages (1,024)       7.3        about 4.4, gated by their pass (16 of 40 cycles)
posterior read and data registers (512)          3.1        about 1.5, gated by the read pass
lane ``posterior_new`` (256)                     1.3        about 0.8, gated by the write pass
message ``write_data`` (256)                     1.2        about 0.8
configuration, link and bridge registers         about 1.5  about 1.2, gated by their write enables
===============================================  =========  =============

Spare cells
~~~~~~~~~~~

A later fix of 1.2 should need only metal masks. The mix follows what a real
functional change used, 1.1's patch (381 cone gates and 58 registers,
``eco/spare_mix.py`` from the ECO's ``patch.json``). The total is 2% of 1.1's
38,066 logic cells, 761, which covers a change of about one and a half times
1.1's. Each kind's patch count is scaled by 761/438 and rounded up, so every
kind has at least as many as the patch used, and the mix comes to 771 cells
of 24 kinds (``flow/spare_mix.tcl``): for example 105 nand2_1, 103 o21ai_1,
82 inv_1, 77 a22oi_1 and 77 nor2_1, and 101 scan registers.

The spares are placed after global placement (``flow/spares.tcl``) in groups
of 4 to 48, one group in each 200 um tile of the core that holds registers or
control logic, none in an SRAM keep-out, a channel or the notch. A tile's
share grows with its registers and, twice as much, its control cells (the
registers of the control, link, key loader and parity modules and the gates
one net from them), so the groups are densest in the south-west control area.
Every gate input is tied low, ties are shared within a group at most eight to
a tie cell, outputs stay open, and gates, ties and tie nets are dont_touch.
Names say what each spare is: ``spare_g12_nand2_1_0``, ``spare_g12_reg_0``,
``spare_g12_tielo_0``. Before a metal-only fix reconnects a spare gate,
dont_touch must be lifted from it, its tie and the tie net.

Spare registers are ordinary sinks of ungated clk leaves, with D tied low,
RESET_B tied high and their scan input and enable on the clk chains like any
other register's, so a metal-only change reconnects only D and Q (and RESET_B
where the new logic needs a reset). They count in skew, hold, clock power and
chain lengths. A spare register with a tied clock could never be clocked
without a new buffer, since the clock nets are at the kit's fanout limit.
They carry no dont_touch, because the tree builder stops on a dont_touch
register (ODB-0370). ``scripts/check_spares.tcl`` holds a database to all of
this.

Outline
~~~~~~~

The bounding rectangle is fixed at RTL freeze (1.0's, to the database unit),
and every configuration's floorplan reads the L's corners from
``flow/outline.tcl`` instead of sizing them from the netlist. The die's notch
corner is the middle of the bounding die, (1,261.92, 1,171.80) um, and the
core's is that corner moved in by the die ring of 9.60 um in x and 11.34 um
in y, (1,252.32, 1,160.46) um. 1.0's outline had the core's notch at the
middle of the bounding core instead, with the ring drawn round it, so that
its die reached into the engine's quarter.

The floorplan stops when the netlist's utilization on the outline (cells and
macros over the L's core) leaves 51% to 53%, since a netlist outside that
band no longer fits the outline as planned. 1.0's netlist gave 51.9% on 1.0's
outline. The netlist of the RTL with 1.1's registers folded in gave
52.0% there and 52.3% on the mended outline (run record *Outline notch at
the die's quarter*), and release 2.0's netlist, with the link repairs too,
gives 52.4% (*First layout of release 2.0*). The derivative's spares add 0.3 points after the
floorplan.
