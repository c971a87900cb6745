Jaufen-LDPC test plan
=====================

The top-level testbench ``jaufen_ldpc_tb`` drives ``jaufen_ldpc`` at its
ports only, as the *Jaufen-LDPC interface* describes them. It plays the three
neighbours of the decoder: the sifting stage on ``key_in``, Alice's side of the
link on ``rvl_out`` and ``syn_in``, and privacy amplification on ``key_out``.
Software is an AHB-Lite master on hclk (20 ns), and clk runs at the period
that sign-off passes in ``+period_ns``. The two clocks start with a random
phase between them.

Expected data comes from the reference model as case folders in
``tests/cases/``. For every key block the bench writes the schedule and the
shadow registers from ``params.hex``, starts the block, streams ``key_in.hex``
and answers each request from ``syndrome.hex`` and ``alice.hex``. Every word on
``key_out`` is compared with ``key_out.hex``, and every reveal request with
``reveals.hex`` with its tag masked.

Checks in every run
-------------------

These checks are made all the time, whatever the run drives.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - what
     - check
   * - ``key_out``
     - Bit-exact words, and ``key_out_last`` on every 65th word. Status fields
       are well formed: positions in order, the failed bit set exactly when
       the cause is not 0, unused bits 0. Every position after a failed one
       has cause 3.
   * - requests
     - The session is the working ``SESSION``, and the tag is one more than
       the last request's (0 after a core reset). A syndrome request carries
       the block number, the block starts since the core reset mod 16.
       Syndrome requests ask for positions 0 to N+1 in ascending order, each
       only once position n-8 is out. No request is raised outside a block or
       after a failed position. A
       reveal request is raised only after every syndrome header has been
       accepted, and the other way round.
   * - handshakes
     - Valid and data of ``rvl_out`` and ``key_out`` hold until the word
       moves. ``syn_in_ready`` is never low for 16 cycles with an answer
       waiting. No ``key_in`` word is taken outside a block.
   * - core reset
     - All four links are idle from the second clk edge after ``rst_n`` falls
       until two clk edges after it rises.
   * - AHB
     - Zero-wait OKAY outside transfers. ERROR always takes two cycles
       (``hreadyout`` low with ``hresp`` high, then both high).
       ``hreadyout`` is never low for 200 cycles.
   * - block end
     - N x 64 key words taken, the expected numbers of reveal and syndrome
       requests, and ``STATUS``, ``IRQ_STATUS`` and ``DROPPED`` as the bench
       expects from what it did.
   * - watchdogs
     - No ``key_out`` word for longer than a position can take with its
       reveal rounds (and timeouts, in the runs that wait for them), and 5 ms
       of simulated time a run.

Runs
----

Each run is one ``+test=NAME`` entry of the bench in ``design.json``. The
review columns refer to *Jaufen-LDPC design review* (DR-n from the first
review, R2-n from the second, V-n from the review of release 2.0 in the DR
column).

.. list-table::
   :header-rows: 1
   :widths: 14 34 40 12 10

   * - run
     - drives
     - checks
     - DR
     - R2
   * - ``workload``
     - Case ``workload`` (ten iterations, no reveal) at full rate on every link.
     - Bit-exact output. Cycles between status words in the steady state, printed as ``FIGURE cycles_per_position`` and failed above 28,000. The block again at four iterations: the cycles a row group, ``FIGURE row_group_cycles``, failed above 2d + 10 = 42, and the stall cycles beyond a row group every 40, ``FIGURE iteration_stall_cycles``, failed unless 0.
     - DR-4, DR-13
     -
   * - ``reveal``
     - Case ``reveal``, where positions 3 and 7 fail their first check. Answers in order at full rate, random gaps and ready on all four links.
     - Bit-exact output and reveal requests. Syndrome requests 0 to N+1 in order, nothing requested after a failure.
     - DR-1, DR-2, DR-5, DR-7
     - R2-2
   * - ``reveal_timeout``
     - Case ``reveal_timeout``. The first reveal answer is withheld, then sent late.
     - Cause 2 no earlier than ``TIMEOUT`` after the request, cause 3 after it. The late words are dropped, counted in ``DROPPED`` and ``IRQ_STATUS``, and ``irq`` rises.
     - DR-7
     - R2-2
   * - ``link_faults``
     - Case ``reset_block`` twice, with ``TIMEOUT`` at 3,000 cycles. First a wrong-tag answer and one syndrome answer withheld once, then a stray word between blocks, then all answers withheld from position 7 on. Position 7 is asked for at block start, so its last repeat runs out while a step decodes.
     - Wrong-tag answer dropped (13 words). One repeat of the outstanding requests with new tags after ``TIMEOUT``, then bit-exact output. Stray word counted. ``RETRY_LIMIT`` repeats, then every remaining position failed with cause 3 (status words compared, key words not).
     - DR-7
     - R2-6
   * - ``registers``
     - Every register, then case ``config_change`` (two blocks) with the second block's settings written at random times during the first.
     - Reset values, field widths, W1C, ``DROPPED`` clear and saturation, ``irq``. ERROR for unmapped, read-only, byte and halfword, misaligned, schedule access and block start in a block. IDLE and BUSY get a zero-wait OKAY. Both blocks bit-exact.
     - DR-6
     -
   * - ``core_reset``
     - Case ``reveal`` until position 0 is being output, then ``rst_n`` alone while all four links move and an AHB read is in flight. An access and a ``key_in`` word at once after release, then case ``reset_block`` with a new ``SESSION``. The peer's stale answer (position 5, tag 5) is sent just before the answer to the new request of position 5.
     - Accesses in reset get ERROR, a read cut by the reset gives no OKAY with wrong data, reset values, no ``key_in`` word taken before block start. The stale answer, which differs from the new request only in its session, is dropped (13 words) and both blocks are bit-exact up to the reset and after it.
     - DR-4, DR-7
     - R2-5
   * - ``ahb_reset``
     - Case ``reset_block``, with ``hresetn`` alone six times during AHB accesses while the block decodes.
     - ``irq`` low in reset and back after. The write in the first address phase after release takes effect. Decoding is unaffected (bit-exact).
     - DR-8
     -
   * - ``reset_sweep``
     - ``rst_n`` (100 ns, at four phases against clk), ``hresetn`` (one period) and both in four orders, starting in each hclk cycle of a read and of a write, with a block running on random data.
     - No hang. A cut read that gets OKAY returns the right data. Reset values and a correct access after every reset. The first address phase after ``hresetn`` is taken.
     - DR-8, DR-9
     - R2-4
   * - ``short_blocks``
     - Case ``short_blocks`` (N = 1, then N = 2), ``key_in`` idle after the last word. Then 40 positions of random words with four punctured bits, ``ROUND_LIMIT`` 0 and junk syndromes, so position 0 fails at once. ``key_in`` pauses at the start of positions 32 and 36 until the position before has left.
     - The last position and status word come out, bit-exact. In the random block position 0 has cause 1 and every other cause 3, and from position 12 on, which is loaded after the failure, each key word is the ``key_in`` word with its punctured bits at 0.
     - DR-3
     - R2-2
   * - ``final_columns``
     - Cases ``final_columns`` and ``check_three``.
     - Bit-exact output.
     -
     - R2-1, R2-3
   * - ``lane_magnitude``
     - Case ``lane_magnitude``: N = 3 at a QBER of 2.5%, M = 5, R = 8, three iterations, near the decoding threshold. New check messages take magnitudes across 0 to 7, and position 0 passes only after three reveal rounds. Random gaps and ready on all four links.
     - Bit-exact output and reveal requests. A position's reveal requests carry rounds 1, 2, ... in order, and its status word counts the rounds whose answers were pinned. Some position needs two rounds or more.
     -
     -
   * - ``stalled_link``
     - Case ``syndrome_stall`` (N = 3, ``TIMEOUT`` 195) with ``rvl_out_ready`` held low for 276 cycles at the first request and the answer 126 edges after it moves, at ``RETRY_LIMIT`` 0 and 1. Case ``reveal_stall``: the reveal request held for 425 cycles and answered 2 edges after it moves. Blocks of 6 and 7 positions at ``TIMEOUT`` 20,000 with the peer's channel held, then case ``late_answer`` in the same session, then the backlog in request order. Headers at edges ``TIMEOUT`` and ``TIMEOUT`` + 1 after the move, for a syndrome and for a reveal request.
     - No repeat and no drop while a request waits on ``rvl_out``, and every position passes. Position 0 of ``reveal_stall`` passes with one round. The third block's words differ from the failed blocks', their 16 answers are dropped (``DROPPED`` 208, ``IRQ_STATUS`` bit 0, ``irq``), and it passes. A header at edge ``TIMEOUT`` is accepted. One at ``TIMEOUT`` + 1 is dropped, with one round of repeats whose valid rises at edge ``TIMEOUT`` + 2, or with cause 2 for a reveal request.
     - V-1, V-6
     -

Run ``lane_magnitude`` answers a mutant that the other runs left alive: bit 1
of the new c2v magnitude stuck at 0 in lane 20 alone (7 and 6 become 5 and
4, 3 and 2 become 1 and 0). Lane i serves row i of every row group, so such a
fault only shifts the messages of one row in 32, and in the other cases the
blocks decode to the same words with the same rounds. Near the threshold the
rounds a position needs depend on every magnitude. The model shows that the
case's outputs change with any one of the three magnitude bits stuck at 0 or
1 in lane 20, and ``model/find_lane_case.py``, which searched for the case,
finds the same for bit 1 stuck at 0 in each of the 32 lanes. With the mutant
put into a copy of the RTL by hand, position 0 asks for a fourth round.

The workload figure is the largest interval between the status words of
consecutive positions 2 to N-3, so the figure includes the output of each
position. The status word of position p follows step p+2, so these intervals
cover steps 4 to N-1, of which steps 4 to N-3 hold a full window of five
positions and give the largest interval. The mean over the same intervals is
printed beside it.

The row group figures come from the same intervals with the block decoded a
second time at four iterations instead of ten, which the model shows gives the
same words (it does at 3 to 10 iterations). The cycles saved are divided by
the row groups that the six iterations left out, 60 an iteration in a full
window and 48 and 36 in the last two steps. Only the iterations use the
message store, so a stall that its two banks could add would grow with the
iteration count and show in this quotient. The pins give the period between
row group starts, not the latency of one row group.

Checks seen to fail
-------------------

Each check below was seen to fail once on a bad input, with the RTL as it
stood when the bench first passed. Case files were corrupted in a copy, and
the bench faults were planted in a copy of the bench.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - bad input
     - first error reported
   * - one key bit and one status field flipped in ``short_blocks``
     - key word and status mismatch
   * - one reveal request round changed in ``reveal``
     - reveal request mismatch
   * - one expected lane result flipped in ``lane/vectors.hex``
     - lane result mismatch
   * - ``core_reset`` with the same session before and after the reset
     - the stale answer is taken, so reveal requests and key words differ
   * - ``link_faults`` with the right tag in the planted header
     - the planted answer is taken, so key words differ
   * - ``link_faults`` with ``RETRY_LIMIT`` one below the case's
     - two repeats of the syndrome requests where three are expected
   * - ``link_faults`` with a timeout that never ends
     - no ``key_out`` word within the watchdog
   * - ``registers`` with the second block's settings written before the
       first block starts
     - unexpected reveal requests and key words
   * - ``reveal`` with position 1's syndrome sent for position 0
     - reveal request mismatch
   * - ``short_blocks`` with ``key_in`` stopping one word early
     - no ``key_out`` word within the watchdog
   * - ``reveal_timeout``, ``workload``, ``ahb_reset`` and ``reset_sweep``
       with the expected timeout, cycle limit or read-back value changed
     - the timing, figure and read-back checks fail
   * - ``registers`` with ``hresp`` inverted inside the monitor
     - ERROR response not followed by its second cycle
   * - ``short_blocks`` on the mutant that inverts bit 5 of the next output
       position in the key output
     - position 32 key word 0 mismatch, read before position 32 was loaded
   * - ``lane_magnitude`` on a copy of the RTL with bit 1 of lane 20's new
       c2v magnitude stuck at 0 (the other ten runs pass on it)
     - reveal request not expected (round 4 of position 0), then position 0
       status with 4 rounds where 3 are expected
   * - ``workload`` on a copy of the RTL whose sequencer waits one cycle
       before a row group in the other message bank
     - 80 stall cycles in the iterations of positions 2 to 5 (row group
       figure 41, position figure 24,231, both within their limits)
   * - ``workload`` on a copy of the RTL whose sequencer starts a row group
       every 43 cycles
     - 43 cycles a row group, over the budget of 42 (position figure
       26,011, within its limit)

Planted faults
--------------

The high findings DR-1 to DR-9 of the design review, and R2-1, R2-3, R2-5 and
R2-6, each have a patch in ``tests/faults`` that puts the planned design's
fault back into the RTL. Sign-off applies every
patch to a copy of the project and requires the named run to fail (group
``faults``). The table gives the first error each run reported when the
patches were tried one by one on the bench as it stands.

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 48

   * - patch
     - finding
     - run
     - first error
   * - ``dr1_syn_in_stall``
     - DR-1
     - ``reveal``
     - ``syn_in_ready`` low for 16 cycles with an answer waiting
   * - ``dr2_pin_all_lanes``
     - DR-2
     - ``reveal``
     - reveal request mismatch
   * - ``dr3_port_in_group``
     - DR-3
     - ``short_blocks``
     - no ``key_out`` word within the watchdog
   * - ``dr4_no_fresh_flag``
     - DR-4
     - ``workload``
     - reveal request not expected
   * - ``dr5_v2c_wrap``
     - DR-5
     - ``reveal``, lane bench
     - key word mismatch, lane result mismatch
   * - ``dr5_pin_flag_dropped``
     - DR-5
     - lane bench
     - lane result mismatch (pin flag lost)
   * - ``dr6_no_shadow``
     - DR-6
     - ``registers``
     - request with the second block's session
   * - ``dr7_tag_ignored``
     - DR-7
     - ``link_faults``
     - reveal request not expected
   * - ``dr8_hresetn_synchronized``
     - DR-8
     - ``ahb_reset``
     - read-back after ``hresetn`` differs: the first write was lost
   * - ``dr9_no_core_reset_flag``
     - DR-9
     - ``reset_sweep``
     - ``hreadyout`` low for 201 cycles
   * - ``r2_1_own_rows_only``
     - R2-1
     - ``final_columns``
     - position 0 passed where cause 3 is expected
   * - ``r2_3_final_columns_subtract``
     - R2-3
     - ``final_columns``
     - reveal request mismatch
   * - ``r2_5_session_ignored``
     - R2-5
     - ``core_reset``
     - reveal request not expected (the stale answer was taken)
   * - ``r2_6_no_syndrome_timeout``
     - R2-6
     - ``link_faults``
     - no ``key_out`` word within the watchdog

Block counts
------------

The block counts of release 1.1 are checked in the runs above. The model
writes ``counts.hex`` (``REVEAL_ROUNDS``, then ``PASSED``) for every block,
and the bench makes these checks:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - drives
     - checks
   * - every run
     - as above
     - At each block end both counts equal ``counts.hex``, or for a block cut
       short, the counts of the status words the bench expects.
   * - ``workload``, ``reveal``
     - as above; ``reveal`` then runs case ``reveal_carry`` (N = 8, R = 2,
       ``ROUND_LIMIT`` 15, one iteration a step and one after a round,
       ``key_out_ready`` at 60%)
     - Both counts read back to back while each position's words go out,
       each value between the counts of the status words accepted before the
       read and after its response. ``reveal_carry`` pins 34 rounds, with
       carries out of the low four bits at 19 and 34, and position 4 fails
       with cause 1 after 15 rounds. Every round field equals its position's
       reveal requests, cause-3 positions included. The figure line is
       followed by a line that states it is within 28,000.
   * - ``reveal_timeout``
     - as above, then case ``second_round_timeout``: round 1 of position 3
       answered, round 2 withheld
     - A position that times out in round k reports k-1 rounds, and position
       2 keeps its round with cause 3. Counts 6 and 1 at the block end.
   * - ``registers``
     - reads and writes of 0x018 and 0x01C idle, in a block and after one
     - Both read 0 after power-on. Writes get ERROR and change nothing. The
       unmapped addresses tried are now 0x04C and 0x0FC.
   * - ``core_reset``
     - as above, then case ``lane_magnitude`` until position 0 (three
       rounds) is out, ``rst_n`` alone again, and ``lane_magnitude`` once
       more
     - Both counts read 0 after each reset, first in the first hclk cycle
       after the second release (ERROR allowed there), then with OKAY. The
       blocks after the resets count from 0.
   * - ``ahb_reset``
     - the ``hresetn`` pulses start once position 0 is out
     - After every other release the first address phase reads both counts,
       within the bounds, and the block-end counts equal the model's.

The faults of the counts are planted like the others and listed in
``signoff/faults.toml``:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - fault
     - caught by
     - first symptom
   * - ``passed_counts_failures``
     - ``reveal``
     - ``PASSED`` reads 0 where 1 is expected during the block
   * - ``counts_kept_at_block_start``
     - ``short_blocks``
     - ``PASSED`` reads 3 at the second block's end, 2 expected
   * - ``carry_lost``
     - ``reveal``
     - ``REVEAL_ROUNDS`` reads 3 during ``reveal_carry``, 19 expected

Release 1.2
-----------

These checks belong to the derivative's build at commit 1ac7030, which is
outside this build. Release 1.2 changes no RTL and no test: its sign-off runs 1.1's bench,
coverage, mutants and planted faults on 1.1's patched sources. What is new
is checked on the layout, by sign-off and by these own checks:

===============================  =====================================  =====================================
check                            what it holds                          seen to fail on
===============================  =====================================  =====================================
``make drop-in``                 clk and hclk insertion delays within   ``make drop-in-bad`` in CI: a copy of
                                 0.1 ns of 1.1's views, pin             the 1.1 views with one delay 0.15 ns
                                 capacitance within 10%                 late and clk's capacitance 12% up
                                 (scripts/check_drop_in.py)
floorplan on the frozen outline  utilization of 51% to 53%              a band of 53% to 55% in a scratch
                                                                        copy of ``flow/outline.tcl``
``make lp-spares``               the spare mix, tied inputs, open       a spare gate input moved off its tie
                                 outputs, dont_touch, spare registers   net in a scratch database
                                 on ungated clk leaves and the chains
                                 (scripts/check_spares.tcl)
the block's own checks           every chain (``scan-shift``), the      as for 1.0
                                 reset state (``four-state-netlist``),
                                 skew, SRAM lead, no TopMetal2, no
                                 withdrawn shape (``check-layout``),
                                 the feed points (``power-sources``)
===============================  =====================================  =====================================

Lane bench
----------

``cn_lane_tb`` drives ``cn_lane`` alone from ``tests/cases/lane/vectors.hex``
and compares every registered result with the model's. It covers the lane
cases of DR-5 (P at +63 and -64 against c2v of -7 and +7, pinned and not). It
runs outside sign-off, and the faults group runs it on both DR-5 patches.
A lost pin flag cannot be seen at the top ports: the unpinned posterior keeps
its sign, because its three check messages move it by 42 at most, so only the
lane bench catches ``dr5_pin_flag_dropped``.

Running
-------

Sign-off builds the bench with Verilator and runs every entry:
``signoff run signoff/jaufen_ldpc.toml --only design,bench``. A single run can
be repeated with the same plusargs, and ``+cases=DIR`` reads the cases from
another folder.
