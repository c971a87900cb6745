Jaufen-LDPC design review
=========================

The plan was reviewed by reading, before design work, against the
requirements. Each row gives the failing case that was shown, its severity,
the fix now in the specification, and the bench run or flow run that covers
it. Bench runs are named as the testbench's ``+test=`` argument. Each high
finding of both reviews also has a patch in tests/faults that puts the original
fault back, and sign-off's faults check shows that the bench catches it (the
test plan lists the run that does).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A revealed-values word queues on ``syn_in`` behind a syndrome word for a
       slot that only frees once the failing position is output, so the
       position is never output.
     - high
     - Every syndrome is requested on ``rvl_out`` once its slot is reserved,
       and the peer answers in request order, so ``syn_in`` never waits for
       room.
     - ``reveal`` (positions 3 and 7 fail, answers at full rate)
   * - DR-2
     - Pins written between a group's passes are overwritten by the write
       pass, a pin with bit masks tied high rewrites seven other lanes, and a
       stopped sequencer never offers a gap.
     - high
     - Pins are written only with the pipeline drained, one masked write a
       bit, the masks selecting the lane.
     - ``reveal`` (two entries in one word; the following groups touch the
       pinned columns)
   * - DR-3
     - Loads and output used only the gap inside a running group, so the first
       loads and the last output reads never got a cycle.
     - high
     - The posterior port is granted in every cycle that no pass uses,
       including while no group is in flight.
     - ``short_blocks`` (key_in idle after the last word)
   * - DR-4
     - A reused row group inherits the old group's messages, and so does every
       group after a core reset or at power-up.
     - high
     - A fresh flag per row group, set on admission and at reset, makes the
       read pass use c2v = 0 until the group's first write pass.
     - ``workload`` (message reuse), ``core_reset`` (block after a reset)
   * - DR-5
     - A pinned +63 against c2v = -7 wraps to a negative v2c, and a 7-bit buffer
       entry loses the pin flag.
     - high
     - v2c saturates at +63 and -63, buffer entries are 8 bits with the flag,
       and a pinned edge is written back pinned.
     - lane bench (``tests/cases/lane``), ``reveal``
   * - DR-6
     - Settings changed during a block rebuild the puncture map under the
       input stage.
     - high
     - Shadow registers copied by block start, which also builds the map;
       schedule access during a block gets ERROR.
     - ``registers`` with case ``config_change``
   * - DR-7
     - After a core reset the peer's old answer blocks ``syn_in`` or pins the
       next request's bits; a lost answer hangs the decoder.
     - high
     - Tag and session in every request, echoed in the header; unmatched
       words dropped, counted and reported by ``irq``; a timeout ends the
       round.
     - ``reveal_timeout``, ``link_faults``, ``core_reset``
   * - DR-8
     - With a synchronized ``hresetn`` the first address phase after release
       is missed and completed with OKAY.
     - high
     - ``hresetn`` is used directly, with recovery and removal timed against
       hclk.
     - ``ahb_reset``; recovery and removal in the func SDC
   * - DR-9
     - A core reset during the AHB handshake leaves ``hreadyout`` low for good.
     - high
     - A core-reset flag on hclk ends the waiting transfer with ERROR and drops
       the request; ``rst_n`` has a minimum length of 100 ns.
     - ``reset_sweep``
   * - DR-10
     - A stacked message pair of one bank puts the bank mux inputs about 2 mm
       apart.
     - medium
     - A channel pairs the same bit half of bank 0 and bank 1, one macro
       mirrored.
     - floorplan check in CI; placed timing of the read paths
   * - DR-11
     - SRAM input hold of 1.0 ns (slow) and 0.4 ns (fast) fails with a
       balanced tree.
     - medium
     - The SRAM clock pins get their own branch, about 1.2 ns early at the
       slow corner.
     - clock stage: SRAM clock 1.21 to 1.28 ns ahead at the slow corner,
       hold met at both corners after the tree (runs, clock tree record);
       sign-off hold at both corners
   * - DR-12
     - The cell estimate left out ties, scan enable, clock and reset trees and
       the wider lane buffers.
     - medium
     - Count taken at first synthesis without buffers and ties (logic_cells);
       64,000 stays a ceiling.
     - first synthesis record in runs/
   * - DR-13
     - Fewer than 32 lanes change the position size and the code.
     - medium
     - None needed at 32 lanes. A smaller lane count needs the position scaled
       with it, as the specification states.
     - first synthesis record in runs/; ``workload``

Second review
-------------

These cases came from a second reading of the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - Position t's verdict used only t's own rows, where each bit of t is in
       one parity. Two wrong bits in one row cancel and t leaves as good.
     - high
     - The check pass covers the rows of t, t+1 and t+2, so every parity that
       holds a bit of t is part of its verdict, the terminating positions
       included.
     - ``check_three``
   * - R2-2
     - After a failed position the wrong bit sits in rows of the next two
       positions, so correct key fails or a wrong flip passes.
     - high
     - The block is marked failed; later positions go out failed (cause 3)
       with no further requests.
     - ``reveal``, ``reveal_timeout``
   * - R2-3
     - Final columns that are not pinned still send P - c2v, which can carry
       the opposite sign to the bit already output.
     - high
     - Final columns send +63 or -63 by the sign of P and write back nothing.
     - ``final_columns``
   * - R2-4
     - The asynchronously set core-reset flag changes inside the AHB state
       machine's setup window.
     - high
     - The flag comes through ``sync_2ff`` on hclk; the core's read data
       register has no reset.
     - ``reset_sweep``; crossings check
   * - R2-5
     - After a core reset the peer's answer to the old block matches the new
       block's first request word.
     - high
     - A session number in every header, changed by software after a core
       reset.
     - ``core_reset``
   * - R2-6
     - A lost syndrome answer leaves its slot reserved for good and the key
       block hangs.
     - high
     - The timeout applies to syndrome requests, which are sent again with new
       tags; after ``RETRY_LIMIT`` repeats the block ends failed.
     - ``link_faults``

Found while building
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B-1
     - Checking the rows of t+1 and t+2 at step t, the first fix for R2-1,
       fails positions whose bits are right while t+1 and t+2 still converge:
       at 1% QBER 3 of 48 positions passed in real blocks.
     - high
     - Each row group is checked once, when its columns become final, and t
       is output after step t+2 (40 of 48 at 1%).
     - model study in runs; ``check_three``, ``reveal``
   * - B-2
     - With the five-position window, decoding collapses between 1% and 1.5%
       QBER. An eight-position window passed 28 of 28 at 1% in the model.
     - medium
     - None within the requirements, which fix the window at five positions
       and state no QBER target. Listed as open.
     - model study in runs
   * - B-3
     - A bank mux placed in a message channel drove its flop 820 um away; the
       slew limit was missed after detailed routing although global route
       showed none.
     - medium
     - ECO stage on the routed database, repair margins at global route,
       and the channels' pin logic (write registers, bank mux, read data
       registers) placed in the channels under a partial blockage.
     - clock tree and routing record, second sign-off record in runs
   * - B-4
     - One message write data register drove both banks across a channel,
       and one posterior control register four macros: 62 slew and 77
       capacitance misses at the slow corner in the first sign-off run.
     - high
     - Enable, write, address and write data registered once for each macro
       (RTL freeze commit).
     - sign-off electrical check, second sign-off record in runs
   * - B-5
     - The flow timed both corners with nominal wire capacitance, while
       sign-off scales it by 1.12 at the slow corner and 0.88 at the fast
       one, so the flow read +0.137 ns where sign-off found -0.072 ns.
     - medium
     - The same scale in the flow's estimates, extraction and views.
     - second sign-off record in runs
   * - B-6
     - The register tree's H-tree put branch buffers in the message channels
       and under the message column, so that its wires crossed SRAMs from
       north to south round the column's east end, and the channel registers'
       leaves sat outside their channels: 1.26 ns of skew at the slow corner
       once extracted, 0.69 ns estimated, and 284 ps of clock slew.
     - high
     - Channel registers on leaves of their own fed from each channel's
       mouth, the column kept free of tree buffers while the tree is built,
       gated and free registers balanced on the global routes, and the skew
       limits of the specification held by the own clock check (0.41 ns
       extracted at the slow corner).
     - own clock check, sign-off clocks check, closure record in runs
   * - B-7
     - The ECO ran antenna repair on its new guides while the database held
       its detailed wires; the router then met over 10,000 violations on
       about 2,000 untouched nets and stopped on pins without access
       (DRT-1231).
     - high
     - No antenna repair before the ECO's route; antennas are repaired on
       the routed wires after it, and each route attempt starts from the
       saved, unrouted database.
     - closure record in runs
   * - B-8
     - Nets into and out of the message channels can leave a channel only
       through its east mouth, while placement and repair estimate them as
       straight wires across the SRAMs: 27 of the 29 slew misses of the
       closing run.
     - medium
     - The ECO rounds size and buffer each net near a limit by its
       extracted parasitics (flow/eco_drive.tcl), in place of
       repair_design; no miss is left in the release run of 1.0. The
       channels' placement is unchanged.
     - sign-off electrical check, release run record in runs

Release 1.1
-----------

The change that adds ``REVEAL_ROUNDS`` and ``PASSED`` was reviewed apart from
its writing, against the requirements, the specification, the interface and
the RTL patch. The cases worked were the count at a block's
last status word, a block start right after a core reset, a read of 0x018 as
its count moves and across a carry into the upper bits, a failed block's
positions of causes 1, 2 and 3, both resets in mid-block, two status words in
consecutive cycles, and the widest counts. Those showed no fault in the
counting itself. The rows below are the faults that were shown, and the two
that the ECO's trials found in the first RTL (runs/eco-1.1.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E-1
     - No case carries out of the low four bits of ``REVEAL_ROUNDS``: the
       largest count in any case was 4, and the bench passed every run with
       the carry into the upper bits lost.
     - medium
     - Case ``reveal_carry``: 34 rounds in one block, carries at 19 and 34,
       one position failing with cause 1 after 15 rounds, ``key_out_ready``
       at 60%.
     - ``reveal``, and the planted fault ``carry_lost``
   * - E-2
     - The two planted faults of the counts no longer applied to the RTL
       patch once the counter was split, so sign-off could not plant them.
     - medium
     - Both made again against the patch, and a third, ``carry_lost``,
       added.
     - sign-off faults check of the 1.1 configuration
   * - E-3
     - No case rewrites a position with rounds to cause 3, and none times
       out after round 1, so the rules that a failed position keeps the
       rounds it pinned, and reports k-1 after a timeout in round k, had no
       test.
     - low
     - Case ``second_round_timeout`` (round 1 answered, round 2 withheld)
       and the cause-3 positions of ``reveal_carry``. Every round field is
       checked against its position's requests.
     - ``reveal``, ``reveal_timeout``
   * - E-4
     - Icarus cannot compile the concurrent assertion that the first RTL
       patch put in ``key_output``, so the four-state simulation of the
       patched RTL cannot run.
     - low
     - An immediate assertion on a registered flag, which also takes
       unknown values before the first reset as no count.
     - ``make eco-four-state`` in CI
   * - E-5
     - The interface did not say which cycle a read samples, that the two
       counts are read in separate transfers, or that the study's 40 and 159
       rounds were rounds requested rather than pinned.
     - low
     - Interface and specification text.
     - reading
   * - E-6
     - A 20-bit add in the cycle of the status word mapped to a ripple chain
       of 38 levels: -5.65 ns at the slow corner after the patch.
     - high
     - The upper 16 bits take an increment registered a cycle ahead, which
       holds because no count follows a count or a block start in the next
       cycle (asserted in the RTL).
     - sign-off slack check, ECO trial record
   * - E-7
     - ``key_out_ready`` arrives 3.1 ns into the cycle, and the acceptance of
       the status word fed the counters directly: -1.82 ns.
     - high
     - The accepted status word is registered and the counts move a cycle
       later, which the interface states.
     - sign-off slack check, ``reveal`` (reads around each status word)

Release 1.2
-----------

The low-power derivative was reviewed by one reviewer who had no part in it,
from the requirements, the specification's *Low-power derivative* section,
the locked limits and the flow scripts as they stood, with read-only timing
sessions on a trial clock tree (runs/clock-trials-1.2.rst, trial 7) and on
1.0's release databases. The review hunted failures between the parts. LP-1
to LP-4 are the findings of the plan's own review, carried forward.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - LP-1
     - A tree without 1.1's root delay buffers and dummy loads reaches the
       clk registers about 0.6 ns earlier at the slow corner. The chip's tree
       and link timing were balanced to 1.1's insertion delay (1.325 to 2.809
       ns at slow in the Liberty), so outputs launch early and cost hold at
       the chip.
     - high
     - Drop-in includes the clk and hclk insertion delays at each corner
       within 0.1 ns of 1.1's and the clock ports' pin capacitance within
       10%. The delay is made at the root, a buf_16 port buffer where 1.1's
       sat and a chain of buf_4 stages, tuned against 1.0's latest register
       at each flow stage.
     - ``make drop-in`` (scripts/check_drop_in.py) in ``make lp-signoff``,
       and ``make drop-in-bad`` in CI
   * - LP-2
     - If a power goal stays pending after three attempts, ``--release``
       ends SIGNOFF FAIL, since a goal cannot stand open at a release.
     - medium
     - ``--release`` runs only when tb/pending holds no row of
       jaufen_ldpc_lp; otherwise it is recorded as not run, with the open
       rows, and the release note says that 1.2 is not signed off.
     - the release run's record of every step's exit status
   * - LP-3
     - No committed record held a DEF checksum or a per-instance power
       breakdown, and hashes taken after the first flow edit would build
       that edit into the reference.
     - medium
     - A baseline run of ``make eco-gds`` on main before any flow change,
       which commits both final DEFs' sha256 and the power breakdown
       (runs/baseline-1.2.rst).
     - the DEF comparisons of the next release run
   * - LP-4
     - A spare register with its clock tied can never be clocked in a
       metal-only change, since the kit's fanout limit of 8 binds clock
       nets and every leaf is full.
     - high
     - Spare registers are ordinary sinks of ungated clk leaves, with D
       tied low, RESET_B tied high and their scan pins on the clk chains.
       About 2% of the logic cells, each kind at least as many as 1.1's
       patch used.
     - ``make scan-shift`` and ``make lp-spares`` on the derivative's
       database, and check-layout's skew with the spares as sinks
   * - LP-5
     - A commit that reworked the root delay procedure dropped five other
       procedures from flow/clock_leaves.tcl, and the clock stage stopped
       with ``invalid command name "posterior_strip_sinks"``.
     - high
     - The procedures were restored.
     - the derivative's clock stage in the first full run
   * - LP-6
     - A lane entry's eight registers spread over about 200 um, so a lane
       gate driving them itself gave 0.32 ns clock pin edges at the typical
       corner (limit 0.15 ns) on all 4,096 of them. A control gate driving
       four leaves spread over up to 700 um gave a 1.25 ns edge at slow,
       over the SDC's 1.2 ns.
     - high
     - Every gate drives a buf_4 leaf at its registers' centre and sits
       beside it. A control gate drives its four leaves through a buf_8
       beside it.
     - sign-off clocks and electrical checks
   * - LP-7
     - The root delay was tuned before the channel and gate feeds, which
       then loaded the tree and moved the latest register 0.21 ns at slow.
       The SRAM branch aimed 0.05 ns late at slow lands about 0.1 ns late
       at typical and fast, the edge of the drop-in window.
     - high
     - Feeds first, then the root delay, then the SRAM branch, in the clock
       stage and again on the global routes. The SRAM branch aims at 1.0's
       earliest pin at slow.
     - the stages' insertion reports (``cts_insertion.txt``,
       ``tuned_insertion.txt``) and ``make drop-in``
   * - LP-8
     - Leaves were evened out at the slow corner only, and trial 7's fast
       spread was 0.44 ns at the clock stage against the 0.3 ns limit.
     - medium
     - Late leaves, behind long feeds of the tree, move to earlier tree
       buffers within 300 um, and the leaves are evened out again on the
       global routes.
     - the stages' sink group reports and check-layout at the fast corner
   * - LP-9
     - The drop-in check compares only insertion delays and pin
       capacitance. Relative to the latest register, the port registers'
       clocks move by -0.14 to +0.17 ns against 1.0, and every port arc of
       the Liberty with them.
     - medium
     - None in the check. The port budgets, which count from the mean
       arrival, are 1.0's and are signed off, so a chip that times its links
       against the budgets needs no change. A chip that times them against
       1.1's Liberty arcs must take views/1.2 and time them again, which
       the integration notes say.
     - sign-off's sdc and slack checks of the port budgets
   * - LP-10
     - The Makefile and settings.tcl honoured FLOW_VARIANT from the
       environment, so ``FLOW_VARIANT=lp make lp-signoff`` would also build
       1.0's database as the derivative, and the frozen table would compare
       the derivative with itself.
     - low
     - Only ``VARIANT=lp``, which lp/lp.mk passes to the run folder's make,
       sets FLOW_VARIANT, and the Makefile overrides any other value.
     - ``FLOW_VARIANT=lp make -n gds`` names 1.0's scripts
   * - LP-11
     - The root delay chain's output net runs from the chain beside the
       tree's root to the gated registers' tree root in the west. In the
       development build it took the Metal5 track next to the clk port
       wire for 277 um, and the clk pin capacitance rose to 118.4 fF at
       slow against 1.1's 91.3 fF (+30%, limit 10%). 1.1's own port load
       holds 25 fF of coupling to a signal net that ran beside it by
       chance, so a port wire routed like any other net meets the 10%
       only by luck, either way.
     - high
     - The port net and the chain's nets take a spacing rule of twice the
       layers' spacing, so that the port load is the wire's own, and the
       port buffer sits where about 670 um of spaced wire was to carry 1.1's
       67 fF (0.0935 fF/um on Metal5 and Metal4 in a trial reroute, 0.106
       on Metal3 and Metal2 in the third build). The coupling is gone, but
       the release run's pin reads +10.4% at slow (71.5 fF of wire; the
       buffer's pin adds more than planned), and the spaced nets are read
       0.14 ns slow by the routes' estimates that tune the root delay:
       open in tb/pending.
     - ``make drop-in`` in ``make lp-signoff``, on the release run's views
       (FAIL, 3 items)
   * - LP-12
     - The tree builder leaves buffers whose sinks the channel strips and
       the late-leaf moves took (three buf_16, and one parent of two of
       them). Each switches every cycle and loads its parent net, for no
       sink.
     - low
     - Both clock stages remove clock buffers that drive nothing, again
       until none is left, and log their names.
     - the clock stages' logs (``remove_idle_clock_buffers``)
   * - LP-13
     - repair_antennas names new diodes ANTENNA_<n> from a count of the
       names in use. Once earlier repairs have left gaps in the numbering
       (108 to 111 in the third and fourth development builds), a new
       name meets a standing diode, the instance is not created and the
       repair stops on a segmentation fault. Both builds crashed so in
       their first ECO round, on 13 nets. 1.0's final database has such a
       gap too (219 to 234), so its flow can meet the same crash on
       another run; its inputs are kept unchanged so that its DEF stays
       byte-identical.
     - high
     - The derivative's ECO route (flow/eco_route_lp.tcl) renames the
       diodes of the database antenna_<round>_<n> as it is read, before
       the router or the repair sees it. Renaming them only ahead of each
       repair cured the crash (the crashed database repaired its 13 nets
       with 20 diodes) but not the route after it: the detailed router
       kept the old names, and 23 diodes had no pin access (DRT-1231).
     - the derivative's ECO rounds in the release run
   * - LP-14
     - balance_leaves gives an early free leaf one more stage at the clock
       stage and on the routes. The late-leaf groups' feeds, the free
       tree's delay at the root and the feeds' retuning come after it and
       move the leaf's input. In the fourth development build a leaf behind
       a late group's feed and two such stages was the latest register at
       slow, 0.48 ns after the median and 0.25 ns after the next leaf. The
       root delay, which can only add, then left the latest register 0.16
       ns after 1.0's (3.206 against 3.042 ns on the routes), which would
       carry into the Liberty's max_clock_tree_path, and the registers
       spread over 0.79 ns against the 0.6 ns skew limit.
     - high
     - On the global routes, stages whose registers arrive 0.3 ns or more
       after the median come out before the root delay is tuned
       (trim_late_stages in flow/clock_tune_lp.tcl). On that tree two
       rounds took the latest register to 0.29 ns after the median.
     - the tuned stage's sink groups and check-layout's skew in the
       release run (0.481 ns at slow, pass)

Release 2.0
-----------

The repairs of release 2.0 change the link protocol, so they were reviewed
like the plan, from the specification and the interface alone, by one
reviewer with no part in them. The cases worked were stalls on ``rvl_out`` at
the first request, at repeats, at a reveal request, at a block's failure and
across a block start, late answers across one, two and many blocks, retries
with ``RETRY_LIMIT`` up to 15, a core reset in between, answers that arrive
while the newest request is still offered, and payload words that equal a
request word. The first draft of the repair carried the high four bits of an
eight-bit request counter in a syndrome request's round field. V-1 is the
fault the review showed in it, and the design changed as its row says.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V-1
     - With an eight-bit counter a failed block spends up to 8 x
       (``RETRY_LIMIT`` + 1) counter values. At ``RETRY_LIMIT`` 15, block A
       uses 0 to 127 and block B 128 to 255, and block C's requests are
       then A's word for word. When A's backlog arrives during C, C takes
       A's syndromes (at the default limit of 3 the ninth block does).
     - high
     - A syndrome request carries the block number (block starts since the
       core reset, mod 16) in bits [19:16], and the tag stays the 4-bit
       request counter. A late answer can be mistaken only once 16 blocks
       have started since its own, whatever the retry limit. A match with a
       repeat inside its own block carries the same position's syndrome and
       does no harm. The specification states both (*Link protocol*).
     - ``stalled_link``, whose third block follows two failed ones
   * - V-2
     - The payload words of a dropped answer are matched as headers. With
       ``SESSION`` 0, block number 0, tag 0 and position 0 the request word
       is 0x00000000, and a late reveal answer whose revealed bits are all 0
       carries that word as its payload.
     - medium
     - None in the design: the link has no framing that tells a payload
       word from a header. The specification says that a payload word equal
       to the oldest outstanding request word is taken as its header.
     - not covered
   * - V-3
     - A request still offered when its block fails moves after the block
       has ended, or in the next block. Read literally, "sent from the cycle
       it moves" made it the next block's oldest outstanding request.
     - medium
     - The specification calls it abandoned. Once it moves it is not
       outstanding, starts no count and is not sent again, its answer is
       dropped, and no other request is offered before it has moved. The
       design does so already, since the next block's queue starts empty
       and a request is loaded only into an empty output register.
     - not covered: the bench checks when a request is raised, and its peer
       leaves such a request unanswered
   * - V-4
     - "A reveal request is only sent with no syndrome request outstanding"
       allowed a reveal request queued behind a syndrome request that was
       still offered, and both outstanding at a timeout.
     - medium
     - A reveal request is offered only when no syndrome request is
       outstanding or offered, and no syndrome request is offered while a
       reveal request is offered or outstanding.
     - the bench's alone check in every run
   * - V-5
     - A timeout that comes while repeats are still waiting to move was not
       defined.
     - medium
     - Such a timeout sends the outstanding requests again from the oldest
       and counts as another repeat. Requests take their tag when they are
       offered, so no tag is skipped.
     - not covered by a run of its own
   * - V-6
     - The edges were not exact: which edge a header must be taken by, at
       which edge the first repeat is offered, whether the block fails at
       the timeout after the last repeat, and whether the timeout covers a
       payload.
     - low
     - The specification gives them: a header taken by edge ``TIMEOUT``
       is accepted, the first repeat's valid rises at edge ``TIMEOUT`` + 2,
       the timeout after the ``RETRY_LIMIT``-th repeat fails the block, and
       the timeout covers only the wait for headers.
     - ``stalled_link`` (headers at ``TIMEOUT`` and ``TIMEOUT`` + 1 edges
       after the move)
   * - V-7
     - *Failed block* began with a check failed after the last round, which
       left a reveal timeout (cause 2) unclear.
     - low
     - It now names causes 1 and 2.
     - ``reveal_timeout``
   * - V-8
     - The first full run of 2.0 stopped in its first ECO round: repair_antennas
       met a standing diode's name (the crash of LP-13) in the block's own
       flow.
     - high
     - The block's ECO route renames the diodes as the database is read, as
       the derivative's did, and the derivative's copy of the script is
       gone.
     - the ECO rounds of the 2.0 build
