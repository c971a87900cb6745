Jaufen-LDPC interface
=====================

This page gives what is seen at the ports and registers of ``jaufen_ldpc``,
fully enough to verify the block from. The decoding itself is in the
specification (*Jaufen-LDPC specification*).

Ports
-----

======================  ====  ======  =====  =================================
port                    dir   width   clock  function
======================  ====  ======  =====  =================================
``clk``                 in    1              core clock, 115 MHz
``rst_n``               in    1              core reset, active low
``key_in_valid``        in    1       clk    sifted key word valid
``key_in_ready``        out   1       clk    decoder takes the word
``key_in_data``         in    32      clk    sifted key word
``syn_in_valid``        in    1       clk    answer word valid
``syn_in_ready``        out   1       clk    decoder takes the word
``syn_in_data``         in    32      clk    answer header or payload word
``rvl_out_valid``       out   1       clk    request word valid
``rvl_out_ready``       in    1       clk    peer takes the word
``rvl_out_data``        out   32      clk    request word
``key_out_valid``       out   1       clk    corrected key word valid
``key_out_ready``       in    1       clk    privacy amplification takes it
``key_out_last``        out   1       clk    marks the status word
``key_out_data``        out   32      clk    key word or status word
``hclk``                in    1              AHB clock, 50 MHz
``hresetn``             in    1              AHB reset, active low
``hsel`` .. ``hready``  in            hclk   AHB-Lite slave inputs
``hrdata``              out   32      hclk   read data
``hreadyout``           out   1       hclk   transfer done
``hresp``               out   1       hclk   0 OKAY, 1 ERROR
``irq``                 out   1       hclk   interrupt, active high level
``scan_en``             in    1              scan shift enable
``test_mode``           in    1              test mode, bypasses reset
                                             synchronizers
``scan_in``             in    16             scan chain inputs
``scan_out``            out   16             scan chain outputs
======================  ====  ======  =====  =================================

The AHB inputs are ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
``hsize[2:0]``, ``hwdata[31:0]`` and ``hready``. In functional mode
``scan_en`` and ``test_mode`` are held low.

Links
-----

The four links are valid/ready handshakes on ``clk``. A word moves in a cycle
where both valid and ready are high at the rising edge. A sender keeps valid
and data stable until the word moves. The decoder's ready may change in any
cycle, and its valid outputs follow the same rule as any sender.

``key_in`` carries N x 64 words a key block, position by position, word c of
a position holding column c with bit i for lane i. ``key_in_ready`` is high
only while a posterior slot is free for the position being loaded, so it is
low between blocks and before the block-start command.

``key_out`` carries, for each position in order, 64 key words (hard decisions,
same layout as ``key_in``) and then one status word with ``key_out_last``
high.

=========  ======================================================
bits       status word field
=========  ======================================================
[15:0]     position sequence number
[19:16]    reveal rounds whose answers were pinned for the position
[25:24]    cause: 0 passed, 1 check failed after the last round or
           with no entry left, 2 no reveal answer before the
           timeout, 3 block already failed
[31]       failed (1 when the cause is not 0)
others     0
=========  ======================================================

``rvl_out`` and ``syn_in`` carry requests and answers as the specification's
link protocol gives them. ``syn_in_ready`` is high whenever the core is out of
reset, because the window state memory takes each payload word in the cycle
it arrives. A request counts as sent once it has moved on ``rvl_out``, so a
peer that holds ``rvl_out_ready`` low holds back the answer timeout too.
``rvl_out_valid`` can stay high after a failed block has ended, until the
request offered there moves.

AHB-Lite slave
--------------

The slave takes 32-bit transfers (``hsize`` = 2) to word-aligned addresses.
IDLE and BUSY transfers get a zero-wait OKAY. Every other transfer with
``hsel`` and ``hready`` high is passed to the core domain, with ``hreadyout``
low until the core has done it. An ERROR response takes two cycles: first
``hreadyout`` low and ``hresp`` high, then both high. A transfer gets ERROR
when:

* its size is not a word, or its address is not word-aligned;
* its address is not in the map below;
* it writes a read-only register;
* it reads or writes the schedule while a key block is active;
* it writes ``CONTROL`` with bit 0 set while a key block is active (a write
  with bit 0 low does nothing);
* the core is in reset (the core-reset flag is set), including a transfer that
  was waiting for the core when the flag was set.

A write that gets ERROR changes nothing.

Registers
---------

Registers live in the core domain. The shadow registers are read and written
at any time. Block start copies them into the working registers, which the
decoder uses for the whole block. A write to a shadow register during a block
therefore acts only from the next block.

======  =====================  ====  ===========  ================================
offset  name                   type  reset        contents
======  =====================  ====  ===========  ================================
0x000   ``ID``                 RO    0x4A4C4450   block identifier
0x004   ``CONTROL``            W     0            bit 0: block start (reads 0)
0x008   ``STATUS``             RO    0            [0] block active, [1] block
                                                  failed, [31:16] status words
                                                  accepted on ``key_out`` since
                                                  block start, each counted at
                                                  the clk edge that accepts it
                                                  and held until the next block
                                                  start
0x00C   ``IRQ_STATUS``         W1C   0            [0] word dropped, [1] block
                                                  done, [2] block failed
0x010   ``IRQ_ENABLE``         RW    0            same bits as ``IRQ_STATUS``
0x014   ``DROPPED``            RW    0            [15:0] dropped words,
                                                  saturating; any write clears
0x018   ``REVEAL_ROUNDS``      RO    0            [19:0] reveal rounds pinned in
                                                  the current or last block,
                                                  the sum of the status words'
                                                  round fields
0x01C   ``PASSED``             RO    0            [15:0] positions output as
                                                  passed in the current or last
                                                  block
0x020   ``BLOCK_LENGTH``       RW    1            [15:0] N, 1 to 65,533
0x024   ``PUNCTURED``          RW    0            [9:0] P, 0 to 512
0x028   ``REVEAL_SIZE``        RW    8            [5:0] R, 1 to 32
0x02C   ``MAGNITUDE``          RW    8            [4:0] M, 1 to 31
0x030   ``OFFSET``             RW    1            [2:0] min-sum offset
0x034   ``ITERATIONS``         RW    10           [3:0] iterations a step, 1 to
                                                  15
0x038   ``REVEAL_ITERATIONS``  RW    10           [3:0] iterations after a
                                                  round, 1 to 15
0x03C   ``ROUND_LIMIT``        RW    4            [3:0] reveal rounds a position
0x040   ``TIMEOUT``            RW    0x100000     [23:0] answer timeout, cycles
                                                  of clk
0x044   ``RETRY_LIMIT``        RW    3            [3:0] syndrome request repeats
0x048   ``SESSION``            RW    0            [6:0] session number
0x800   ``SCHEDULE``           RW    none         512 words, entry i at 0x800 +
                                                  4i
======  =====================  ====  ===========  ================================

Unused bits read as 0 and are ignored on write, except in the schedule, which
stores all 32 bits. A value outside a field's stated range gives no defined
decoding result. ``irq`` is the OR of the enabled ``IRQ_STATUS`` bits, passed
to hclk through a two-flop synchronizer, so it follows the register by two to
three hclk cycles. A block is active from the accepted block-start write until
the status word of its last position has been accepted. ``STATUS`` bit 1 is
set at the clk edge that marks the block failed and ``IRQ_STATUS`` bit 2 at the
next one, both before the block's first status word with cause 1, 2 or 3 is
offered on ``key_out``.

``REVEAL_ROUNDS`` and ``PASSED`` move in the cycle after a status word is
accepted on ``key_out``. The word's round field is added to ``REVEAL_ROUNDS``, and
``PASSED`` counts one if its bit 31 is low. After a block has ended they hold
its totals until the next block start. For example, a block of 12 positions in
which two positions took one reveal round each and all passed ends with
``REVEAL_ROUNDS`` = 2 and ``PASSED`` = 12.

Software sequence for a key block: write the schedule, write the shadow
registers, change ``SESSION`` if a core reset has happened since the last
block (to a value that no unanswered request of an earlier session carries), write ``CONTROL`` bit 0, then stream ``key_in`` and answer the requests.
Once the block has ended, ``REVEAL_ROUNDS`` and ``PASSED`` are read before the
next block start.

Where requests meet
-------------------

* An AHB write to a shadow register in the same cycle as the block-start
  command of the core is not possible: one transfer is done at a time, and a
  register write and a block start are both single transfers in order.
  The shadow value written before the start is used.
* An AHB access to the schedule and the reveal unit's schedule reads never
  meet, because schedule access gets ERROR while a block is active and the
  reveal unit reads the schedule only during a block.
* The posterior port serves, in order of priority, the edge pipeline's reads
  and write-backs, pin writes (pipeline drained), then loads and output reads
  in any remaining cycle. Loads and output use different slots from the passes
  and from each other, so their order is free and no result depends on it.
* The window state port serves answer payload writes first, then the
  pipeline's syndrome reads, then the puncture map reads of the input stage,
  then status writes and reads. Each user waits, and none changes another's
  data, so the order is free.
* An answer that arrives while a request is outstanding is matched against the
  oldest outstanding request only. A word that matches nothing is dropped and
  counted.
* An answer that arrives after the timeout has ended its round is dropped and
  counted, since its request is no longer outstanding. So is a late answer to
  a request of an earlier block, whose word carries that block's number, and
  an answer to a request that was still offered on ``rvl_out`` when its block
  failed.
* Reading ``IRQ_STATUS`` in the cycle that sets a bit returns the old value,
  and the bit is seen on the next read. A write-1-to-clear in the same cycle as
  a new event leaves the bit set.
* A dropped word is counted in ``DROPPED``, and sets ``IRQ_STATUS`` bit 0, at
  the second clk edge after the one that takes it on ``syn_in``. A write that
  clears ``DROPPED`` at that edge counts the drop after the clear, so the
  register reads 1.
* The counts move in the cycle after a status word is accepted. A read in the
  cycle of the acceptance or in the next one returns the old value, and the
  word is seen on the next read. Seen at the ports, a read returns the counts
  of the status words accepted up to some clk edge between its address phase
  and its response. The two registers are read in separate transfers, so a
  pair read during a block can reflect different status words.
* The block-start command clears both counts in the cycle after the accepted
  ``CONTROL`` write. The previous block's counts can be read until that
  write, and every read made after it returns the new block's counts.
* The core reset clears both counts. An AHB access during the core reset gets
  ERROR, as listed above, so the counts of a block cut by the reset are
  lost.
* The status word of the block's last position ends the block. It is counted
  in the next cycle, the one in which ``STATUS`` bit 0 falls and the
  block-done bit of ``IRQ_STATUS`` is set, so software that has seen either
  reads the final counts.
* In a failed block, positions output with cause 1, 2 or 3 are not counted in
  ``PASSED``, but their round fields are added to ``REVEAL_ROUNDS``. Positions
  that passed before the failure stay counted.

Resets
------

=============  ===============================================================
reset          effect alone
=============  ===============================================================
``rst_n``      Core logic and registers return to their reset values. The
               links drop valid and ready within one cycle of assertion and
               stay low until two clk edges after release. AHB transfers get
               ERROR from at most three hclk edges after assertion until two
               hclk edges after the core's release. The peer must drop any
               words it was about to send, and its late answers are dropped
               once software has changed ``SESSION``.
``hresetn``    The AHB slave and ``irq`` return to reset. The core keeps
               decoding. The first address phase after release is taken.
=============  ===============================================================

Minimum lengths are 100 ns for ``rst_n`` and one hclk period for ``hresetn``.

Changes in release 2.0
----------------------

A syndrome request carries the block number in bits [19:16], which release
1.x sent as 0, and the peer echoes it in the header as before. A request
counts as outstanding, and runs the timeout, only once it has moved on
``rvl_out``. The registers are those of release 1.1.

Changes in release 1.1
----------------------

``REVEAL_ROUNDS`` (0x018) and ``PASSED`` (0x01C) are new. In release 1.0
these offsets were not in the map, so every read and write of them got ERROR.
From release 1.1 a read returns the count, and a write gets ERROR as for any
read-only register.
