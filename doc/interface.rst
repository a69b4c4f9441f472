Interface
=========

You drive ``saat_slice`` through four interfaces: a posting stream from the slice's decompressor, a result
stream to the collector, an APB slave for its registers, and the neighbour's result ring, which passes through
the block on a clock of its own. This chapter gives every port, beat format and register, and the outcome
wherever two requests can meet on one address or resource. Bit 0 is the least significant bit. The query
evaluator itself is described in the specification (``spec.rst``).

Clocks and resets
-----------------

=============== ===== ================= ==================================================================
Port            Dir   Clock             Description
=============== ===== ================= ==================================================================
``clk``         in    --                core clock, 0.937 ns (1.067 GHz)
``rst_n``       in    ``clk``           core reset, active low, at least 64 ``clk`` cycles
``ring_clk``    in    --                ring clock, 0.833 ns (1.2 GHz), asynchronous to ``clk``
``ring_rst_n``  in    ``ring_clk``      ring reset, active low, at least 4 ``ring_clk`` cycles
``apb_clk``     in    --                APB clock, 10 ns, asynchronous to both other clocks
``apb_rst_n``   in    ``apb_clk``       APB reset, active low, at least 4 ``apb_clk`` cycles
=============== ===== ================= ==================================================================

You may assert and release each reset port at any time, because two flops of its own domain sample it. A
domain enters reset on the second rising edge of its clock after the port falls and leaves reset on the second
rising edge after the port rises. In this chapter a domain's reset "ends" at that second edge. Every clock must
run while its reset is asserted. With ``test_mode`` high the synchronisers are bypassed and each port resets
its domain directly.

In the first cycle of a domain's reset its handshake outputs (``post_ready``, ``result_valid``,
``apb_pready``, ``ring_out_valid``) fall, and they stay low until the reset has ended. No port takes a transfer
while the logic behind it is in reset.

Postings
--------

A valid/ready stream on the north edge, in ``clk``. A beat is transferred on a rising edge of ``clk`` at which
both ``post_valid`` and ``post_ready`` are high. While ``post_valid`` is high and ``post_ready`` is low, you must
hold the beat unchanged. ``post_ready`` is driven by a register through one gate with the core's reset.

=============== ===== ===== ==============================================================================
Port            Dir   Width Description
=============== ===== ===== ==============================================================================
``post_valid``  in    1     a beat is offered
``post_ready``  out   1     the slice takes the beat at this edge
``post_header`` in    1     the beat is a header beat, otherwise a posting beat
``post_last``   in    1     last beat of the query
``post_keep``   in    4     valid lanes of a posting beat (bit i for lane i), ignored on a header beat
``post_data``   in    64    beat contents, below
=============== ===== ===== ==============================================================================

Posting beat (``post_header`` low):

=========== ======= ====================================================================
Bits        Field   Description
=========== ======= ====================================================================
63:56       impact  segment impact, added to the score of every document in the beat
55:42       id3     document ID of lane 3
41:28       id2     document ID of lane 2
27:14       id1     document ID of lane 1
13:0        id0     document ID of lane 0
=========== ======= ====================================================================

Header beat (``post_header`` high):

=========== ======= ==============================================================================
Bits        Field   Description
=========== ======= ==============================================================================
63          first   first header of a query, read only while no query is open
62:56       --      reserved, ignored
55:48       k       result size, 1 to 128; 0 is read as 1 and values above 128 as 128
47:24       budget  postings budget of the query; 0 means no budget
23:15       --      reserved, ignored
14:0        bound   most that any document can still gain from this segment on
=========== ======= ==============================================================================

A query is the sequence of beats from a header with ``first`` set to the beat with ``post_last``. ``k`` and
``budget`` are taken from the first header only. Every later header of the query is a segment header, whose
``bound`` starts a termination check.

``post_ready`` is low in these cases, and high otherwise:

* during a core reset and the accumulator sweep that follows it (at most 300 cycles after the reset ends), and
  during the sweep of 256 cycles that follows the query with tag 255;
* from the beat with ``post_last`` until that query's list is closed and the next query may open, which
  includes waiting for the other list's drain to finish (see Requests that meet);
* during each of the two passes of a rebuild of the candidate list (about 4,100 cycles each);
* while the slice's three-beat input buffer is full, because a bank queue has no room for the next beat's
  lanes.

After a budget or bound end, the beats up to ``post_last`` can also be taken before, between and after the two
passes of a rebuild and during the sweep after tag 255, and they are dropped.

Results
-------

A valid/ready stream on the south edge, in ``clk``, with the same transfer rule. ``result_valid``,
``result_last`` and ``result_data`` come from registers and stay unchanged while ``result_valid`` is high and
``result_ready`` is low. Only a core reset withdraws an offered beat.

================ ===== ===== =====================================================================
Port             Dir   Width Description
================ ===== ===== =====================================================================
``result_valid`` out   1     a beat is offered
``result_ready`` in    1     the receiver takes the beat at this edge
``result_last``  out   1     the beat is the query's trailer
``result_data``  out   64    candidate or trailer, below
================ ===== ===== =====================================================================

Each query sends its candidates, highest bucket first, and then one trailer. Within a bucket the candidates
come in the order in which they entered the list. Updates of one bank enter in the order in which they were
scored, and the order between banks is free. Unless ``overflow`` is set, every document whose final score
lies in a bucket at or above ``final_t`` is sent at least once, and the highest score sent for a document is its
final score. Unless ``rebuilt`` is set, a document can also appear with older scores.

Candidate beat (``result_last`` low):

=========== ======= ==============================================================================
Bits        Field   Description
=========== ======= ==============================================================================
63:48       --      zero
47:40       tag     query tag (1 to 255)
39:38       --      zero
37:32       bucket  score bucket, ``min(63, score >> shift)`` with the query's shift
31          --      zero
30:16       score   the document's score when the entry was written
15:14       --      zero
13:0        id      document ID
=========== ======= ==============================================================================

Trailer beat (``result_last`` high):

=========== ========== ==============================================================================
Bits        Field      Description
=========== ========== ==============================================================================
63:56       tag        query tag
55:50       --         zero
49          rebuilt    the candidate list was rebuilt from the accumulators
48:43       lost       lowest bucket at or above ``final_t`` that lost an entry; 0 when ``overflow`` is 0
42          overflow   a document whose final bucket is at or above ``final_t`` is missing from the results
41:40       reason     why the query ended: 0 end of stream, 1 budget, 2 bound
39:30       count      number of candidate beats sent before this trailer (0 to 512)
29:24       final_t    the query's latched k-th bucket
23:0        postings   postings scored in the query, saturating at 16,777,215
=========== ========== ==============================================================================

APB
---

An APB3 slave on the south edge, in ``apb_clk``, with a 12-bit byte address. Only word accesses are defined,
and bits 1:0 of the address are ignored.

================= ===== ===== ==============================================================
Port              Dir   Width Description
================= ===== ===== ==============================================================
``apb_psel``      in    1     select
``apb_penable``   in    1     access phase; not used by the slave
``apb_pwrite``    in    1     write
``apb_paddr``     in    12    byte address
``apb_pwdata``    in    32    write data
``apb_prdata``    out   32    read data, valid in the cycle in which ``apb_pready`` is high
``apb_pready``    out   1     ends the access
``apb_pslverr``   out   1     the access failed, valid with ``apb_pready``
================= ===== ===== ==============================================================

The slave decodes an access from the first cycle in which ``apb_psel`` is high and registers its answer, so
the answer never depends combinationally on the bus. ``ID`` and ``BRIDGE`` answer in the first access-phase
cycle, with no wait state. Every other register lives in the core and is reached through a four-phase request
and acknowledge handshake, in which each direction passes a two-flop synchroniser, and ``apb_pready`` rises
after three or four wait states. A core access that follows another core access waits, before it raises its request, until the
previous acknowledge has fallen, which adds up to two cycles.

Registers
~~~~~~~~~

======== ================ ====== ====== ======= =========================================================
Address  Name             Access Domain Reset   Description
======== ================ ====== ====== ======= =========================================================
0x000    ``ID``           RO     APB    --      identification, reads 0x5AA7_0001
0x004    ``BRIDGE``       RO     APB    --      bit 0: core in reset; bit 1: the last core access ended
                                                with an error
0x100    ``CONTROL``      WO     core   --      write 1 to bit 0 to clear the counters 0x10C to 0x120,
                                                ``STALLS`` and ``STATUS`` bit 4; reads 0 without error
0x104    ``SHIFT``        RW     core   0       bits 3:0: bucket shift, taken when a query opens
0x108    ``STATUS``       RO     core   --      bit 0 query open, from its first header until its end
                                                (stream, budget or bound) has retired; bit 1 sweep; bit 2
                                                rebuild; bit 3 draining; bit 4 ``STALLS`` saturated; bits
                                                15:8 tag of the current or last query
0x10C    ``QUERIES``      RO     core   0       queries whose drain has started
0x110    ``POSTINGS``     RO     core   0       postings scored
0x114    ``DROP_BEATS``   RO     core   0       beats taken and dropped outside a query or after its end
0x118    ``DROP_IDS``     RO     core   0       postings dropped for an ID at or above ``BANKS`` times 2,048
0x11C    ``OVERFLOWS``    RO     core   0       queries whose trailer has ``overflow`` set
0x120    ``REBUILDS``     RO     core   0       candidate list rebuilds started
0x124    ``BANKS``        RO     core   8       the ``BANKS`` parameter
0x128    ``STALLS``       RO     core   0       cycles in which a posting beat waits (``post_valid``
                                                high, ``post_ready`` low), holding at 0xFFFF_FFFF
======== ================ ====== ====== ======= =========================================================

The core registers take their reset values from ``rst_n``. ``BRIDGE`` bit 1 is cleared by ``apb_rst_n`` and by
the next core access that succeeds. Counters are 32 bits wide and wrap, except ``STALLS``, which holds at
0xFFFF_FFFF. A taken beat is counted in ``POSTINGS`` or ``DROP_BEATS`` when it leaves the three-beat input
buffer, which a rebuild pass can delay by about 4,100 cycles. With eight banks every 14-bit ID is in range, so
``DROP_IDS`` stays 0. ``STATUS`` bits 3:0 and 15:8 show the state of one cycle before the read, and the tag is 0
until the first query after a core reset opens. Reserved bits read 0 and ignore writes. An access to any other
address (including 0x12C to 0x13C) ends with ``apb_pslverr`` high, reads 0, has no effect and leaves ``BRIDGE``
bit 1 as it was. A write to a read-only register is ignored and ends without error.

``STALLS`` counts the rising edges of ``clk`` at which ``post_valid`` is high and ``post_ready`` is low, whatever
the reason for the wait (see Postings). Edges in a core reset, up to and including the edge at which the reset
ends, are not counted. A counted edge is added at the next rising edge of ``clk``, so the count lags the port by
one cycle. The count stops at 0xFFFF_FFFF, which takes 2^32 waiting cycles (about 4 s), and ``STATUS`` bit 4 reads
1 while it is there. A write of 1 to ``CONTROL`` bit 0 or a core reset clears the count and bit 4, and a clear wins
over a counted edge at the same rising edge of ``clk``. An APB reset alone leaves both as they were. Releases
before 2.1 wrap ``STALLS`` and read bit 4 as 0.

Ring
----

A neighbour's result ring passes the block in ``ring_clk``, west to east, through two register stages. It has
no ready, so the next slice must take every beat, and it has no path to the other domains.

==================== ===== ===== =========================================
Port                 Dir   Width Description
==================== ===== ===== =========================================
``ring_in_valid``    in    1     west edge, a beat is present
``ring_in_tag``      in    8     west edge
``ring_in_data``     in    256   west edge
``ring_out_valid``   out   1     east edge, two ``ring_clk`` cycles later
``ring_out_tag``     out   8     east edge
``ring_out_data``    out   256   east edge
==================== ===== ===== =========================================

A beat with ``ring_in_valid`` high that is sampled by a ``ring_clk`` edge after the ring reset has ended
appears on ``ring_out_*`` after the second edge, with its tag and data unchanged. While ``ring_out_valid``
is low, ``ring_out_tag`` and ``ring_out_data`` hold the last beat that passed, or whatever stood at the
inputs during a ring reset, and carry no beat.

Test
----

=============== ===== ===== ==============================================================================
Port            Dir   Width Description
=============== ===== ===== ==============================================================================
``test_mode``   in    1     bypasses the reset synchronisers; 0 in functional operation
``scan_enable`` in    1     shift enable of every scan flop and open enable of every clock gate
``scan_in``     in    14    chains 0 to 11 in ``clk``, 12 in ``ring_clk``, 13 in ``apb_clk``
``scan_out``    out   14    the same chains; tied low in the RTL and connected when the chains are stitched
=============== ===== ===== ==============================================================================

Both test controls are 0 in functional operation, and ``test_mode`` must not change while a clock runs. The
scan chains and the shift procedure are given in ``integration.rst``.

Requests that meet
------------------

Postings
~~~~~~~~

======================================================= ======================================================
Case                                                    Outcome
======================================================= ======================================================
Two lanes of one beat name the same document            Both are scored, in lane order, so the document gains
                                                        the impact twice (saturating at 32,767). Each counts
                                                        one posting, and each update that is admitted writes
                                                        its own list entry.
Two lanes of one beat go to one bank or one word        Both are scored in lane order, one read-modify-write
                                                        slot each, two cycles apart. The second reads the
                                                        first's result through the bank's forward.
One word in consecutive beats                           The same as in one beat. A bank queue keeps beat
                                                        order, and the forward covers a read that comes
                                                        before the previous write has landed.
One document in two queries                             The new query's tag differs from the word's, so its
                                                        first update reads a score of 0.
A beat whose lanes need a bank queue without room       The beat waits in the input buffer, whole. Lanes of a
                                                        beat are never split across cycles.
Budget reached inside a beat                            Lanes are counted in order 0 to 3. The lanes after the
                                                        one that reaches the budget are dropped and counted
                                                        nowhere.
Budget reached by the beat with ``post_last``           The end reason is 1 (budget).
Segment header with ``post_last``                       Its check runs before the query ends. The reason is 2
                                                        if the check ends the query, and 0 otherwise.
Bound end decided after a budget end or ``post_last``   The reason is 2. A check belongs to the position of
                                                        its header, and the earliest end in stream order
                                                        gives the reason.
Header with ``first`` set inside an open query          A segment header. Its ``k`` and ``budget`` are
                                                        ignored.
First header with ``post_last``                         An empty query: a trailer with ``count`` 0 and
                                                        ``postings`` 0.
Any beat but a first header while no query is open      Taken, dropped and counted in ``DROP_BEATS``.
Beats after a budget or bound end                       Taken and dropped up to and including the beat with
                                                        ``post_last``, and counted in ``DROP_BEATS``.
======================================================= ======================================================

Queries and drains
~~~~~~~~~~~~~~~~~~

The candidate lists are double-buffered, so a query fills one list while the previous query drains the other.

======================================================= ======================================================
Case                                                    Outcome
======================================================= ======================================================
Postings during the previous query's drain              Taken and scored into the other list. The drain and
                                                        the query do not affect each other.
A query ends while the other list drains                ``post_ready`` stays low from that query's
                                                        ``post_last`` beat until the drain's trailer has been
                                                        taken and the ended query's list has been closed.
``result_ready`` held low at a query's end              The drain starts and holds its first beat at the port.
                                                        The next query opens and its postings are taken until
                                                        it ends, and then the case above applies.
Tag 255 ends                                            After its list is closed, every accumulator word is
                                                        swept to tag 0 (256 cycles) before the next first
                                                        header is taken, which gets tag 1.
======================================================= ======================================================

Registers
~~~~~~~~~

======================================================= ======================================================
Case                                                    Outcome
======================================================= ======================================================
``SHIFT`` written while a query is open                 The new value applies from the next query. A write
                                                        whose ``apb_pready`` has been seen before the next
                                                        first header is transferred applies to that query.
                                                        For a write still in flight, the order is free.
``SHIFT`` written while a list drains                   The drain keeps the shift of its own query.
``CONTROL`` clear while a query runs                    The counters restart from 0 and count on. The query
                                                        and its trailer are not affected.
``CONTROL`` clear in a cycle that counts                The clear wins, and that cycle's events are lost.
Counter or ``STATUS`` read while the core runs          The value is taken in the core cycle that serves the
                                                        request. Two reads are two different samples.
Access to a core register during a core reset           The access ends with ``apb_pslverr`` high and read
                                                        data 0, with no wait state when the APB side already
                                                        sees the core's reset flag at its setup phase, and
                                                        otherwise in the cycle after the flag reaches it. A
                                                        write has no effect. ``BRIDGE`` bit 1 is set.
Core reset during a core register access                The access ends with ``apb_pslverr`` high, unless its
                                                        acknowledge reached the APB side before the reset
                                                        flag did. Either way the register holds its reset
                                                        value once the reset has ended, because the core
                                                        ignores a request that it finds raised when its reset
                                                        ends.
APB reset during a core register access                 No ``apb_pready`` is given. A write is either done
                                                        with its full data or not done. The next core access
                                                        waits until the core has dropped its acknowledge.
An access whose setup phase falls in the APB reset      It is answered as if its setup phase were the first
                                                        cycle after the reset ends.
======================================================= ======================================================

Resets and the ring
~~~~~~~~~~~~~~~~~~~

======================================================= ======================================================
Case                                                    Outcome
======================================================= ======================================================
Core reset during traffic                               The open query, both lists and any drain are dropped
                                                        without a trailer. An offered result beat is
                                                        withdrawn. The ring and the APB domain run on.
First header in the first cycle after a core reset      Not taken until the sweep has finished.
APB reset during traffic                                The core and the ring run on. Core registers keep
                                                        their values.
Ring beat sampled while the ring domain is in reset     Dropped. Beats taken before the reset that had not
                                                        left are dropped too, and ``ring_out_valid`` falls in
                                                        the reset's first cycle.
Ring beat in the first cycle after a ring reset         Passed like any other beat.
Ring traffic during a core or APB reset                 Passed unchanged. The ring has no path to those
                                                        domains.
======================================================= ======================================================
