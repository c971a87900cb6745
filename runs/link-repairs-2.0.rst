Link repairs of release 2.0
===========================

Two faults of the link protocol unit (``rtl/reveal_unit.sv``) were found in the
signed-off releases 1.0, 1.1 and 1.2. Both are repaired in the RTL of release
2.0, and the bench run ``stalled_link`` shows each fault and its repair. This
record gives the cause of each, the repair, and the bench results on the RTL
before and after it.

Answer timeout while a request waits on rvl_out
-----------------------------------------------

The unit counted a request as outstanding from the cycle it was loaded into
the ``rvl_out`` register, where the queue advances and ``reveal_outstanding``
is set. The timeout counter then ran whether or not the word had moved, so a
peer that held ``rvl_out_ready`` low could fail a block before it had the
request. In case ``syndrome_stall`` (N = 3, ``TIMEOUT`` 195, ``RETRY_LIMIT``
0) the peer held ready low for 276 cycles and answered 126 edges after the
move, and every position went out with cause 3. With ``RETRY_LIMIT`` 1 the
same stall spent a repeat, and the first answer was dropped. In case
``reveal_stall`` the reveal round timed out while its request was still
offered, position 0 failed with cause 2, and the request moved after its block
had ended.

The repair counts a request as sent once it has left the output
register (``syndrome_sent``, ``reveal_sent``). The timeout runs only while a
sent request is outstanding, and a header is accepted only for such a
request. While any request is outstanding the register can hold only the
newest one, so the test is one comparison of the queue pointers. The
specification (*Timeout and retry*) gives the edges: a header taken by edge
``TIMEOUT`` after the restart is accepted, and the first repeat's valid rises
at edge ``TIMEOUT`` + 2. The bench run checks both edges, for a syndrome and
for a reveal request.

Late answers across blocks
--------------------------

Within one session a request word changed from block to block only in its
4-bit tag, which is reset only by a core reset. The receiver accepts a header
equal to the oldest outstanding request word, so after 16 requests a late
answer to a failed block's request was taken for the same word in a later
block. In the bench's case, blocks A (8 requests, tags 0 to 7) and B (tags 8
to 15) fail with their answers still in the peer's channel, and block C's
three requests are A's first three word for word. C took A's answers, decoded
position 0 against A's syndrome and failed with cause 1.

The first repair widened the tag to eight bits, with the high four in the
round field, which syndrome requests sent as 0. The review of the change
(design review, *Release 2.0*, V-1) showed that a failed block spends up to
8 x (``RETRY_LIMIT`` + 1) tag values, so two failed blocks at a retry limit of
15 wrapped it. A match with a repeat inside its own block is harmless, since
that answer carries the same position's syndrome. The repair now in the RTL
puts the block number (block starts since the core reset, mod 16) in the round
field of a syndrome request, and keeps the 4-bit tag. A late syndrome answer
can be mistaken only once 16 blocks have started since its own, whatever the
retry limit. A late reveal answer arrives, in request order, before the next
block's syndrome answers, while that block has no reveal request outstanding,
so it is always dropped.

Bench results
-------------

The bench parts of ``stalled_link`` on the RTL before the repairs (commit
f149204) and after them (commit 8577c7a), each run alone:

=====================  ==================================================  ===========
part                   before the repairs                                  after
=====================  ==================================================  ===========
``syndrome_stall``     position 0 status 0x83000000, expected 0x00000000   BENCH PASS
``syndrome_stall``,    syndrome request for position 0 out of order,       BENCH PASS
retry limit 1          ``DROPPED`` reads 13
``reveal_stall``       position 0 status 0x82000000, expected 0x00010000   BENCH PASS
``late_answer``        the third block's request 0x18000000 repeats a      BENCH PASS
                       failed block's, position 0 status 0x81000000
``answer_boundary``    a header at edge ``TIMEOUT`` after the move is      BENCH PASS
                       not accepted
=====================  ==================================================  ===========

A header at edge ``TIMEOUT`` + 1 is dropped by both RTLs, so the drop side of
``answer_boundary`` passed before the repair too. On a scratch copy of the
repaired RTL that counts one edge longer it failed with "0 rounds of repeated
syndrome requests, expected 1". The whole bench passed on the repaired RTL,
every one of its 12 runs, in ``signoff run ... --only lock,design,bench``
(16 of 16 items). The faults ``timeout_from_offer`` and
``block_number_dropped`` put each fault back for sign-off's faults group, and
the three older patches of ``reveal_unit.sv`` (DR-7, R2-5, R2-6) were made
again against the repaired file.

Not covered by a run: the answer to a request that was still offered when its
block failed (design review V-3), a timeout that comes before every repeat has
moved (V-5), and payload words that equal a request word (V-2).
