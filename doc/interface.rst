Interface
=========

This chapter gives every port, beat format and register of ``saat_slice``, and the outcome wherever two
requests can meet on one address or resource. Bit positions are given with bit 0 as the least significant.
Operation of the query evaluator itself is described in the specification (``spec.rst``).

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

Each reset port is sampled by two flops of its own domain, so a domain enters reset on the second rising edge
of its clock after the port falls and leaves reset on the second rising edge after the port rises. In this
document a domain's reset "ends" at that second edge. Every clock must run while any reset is asserted. With
``test_mode`` high the synchronisers are bypassed and the ports reset their domains directly.

Postings
--------

Valid/ready stream on the north edge, in ``clk``. A beat is transferred on a rising edge of ``clk`` at which
both ``post_valid`` and ``post_ready`` are high. While ``post_valid`` is high and ``post_ready`` is low, the
source must hold the beat unchanged. ``post_ready`` comes straight from a register.

=============== ===== ===== ==============================================================================
Port            Dir   Width Description
=============== ===== ===== ==============================================================================
``post_valid``  in    1     a beat is offered
``post_ready``  out   1     the slice takes the beat at this edge
``post_header`` in    1     the beat is a header beat, otherwise a posting beat
``post_last``   in    1     last beat of the query
``post_keep``   in    4     valid lanes of a posting beat (bit i for lane i); ignored on a header beat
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
63          first   first header of a query; read only while no query is open
62:56       --      reserved, ignored
55:48       k       result size, 1 to 128; 0 is read as 1 and values above 128 as 128
47:24       budget  postings budget of the query; 0 means no budget
23:15       --      reserved, ignored
14:0        bound   most that any document can still gain from this segment on
=========== ======= ==============================================================================

``k`` and ``budget`` are taken from the first header only. Every later header of the query is a segment
header, whose ``bound`` starts a termination check. The ``first`` bit of a header inside an open query is
ignored.

Results
-------

Valid/ready stream on the south edge, in ``clk``, with the same transfer rule. ``result_valid``,
``result_last`` and ``result_data`` come straight from registers and stay unchanged while ``result_valid`` is
high and ``result_ready`` is low.

================ ===== ===== =====================================================================
Port             Dir   Width Description
================ ===== ===== =====================================================================
``result_valid`` out   1     a beat is offered
``result_ready`` in    1     the receiver takes the beat at this edge
``result_last``  out   1     the beat is the query's trailer
``result_data``  out   64    candidate or trailer, below
================ ===== ===== =====================================================================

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

Trailer beat (``result_last`` high), one after the candidates of each query:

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

APB3 slave on the south edge, in ``apb_clk``, with a 12-bit byte address. Only word accesses are defined; bits
1:0 of the address are ignored.

================= ===== ===== ==============================================================
Port              Dir   Width Description
================= ===== ===== ==============================================================
``apb_psel``      in    1     select
``apb_penable``   in    1     access phase
``apb_pwrite``    in    1     write
``apb_paddr``     in    12    byte address
``apb_pwdata``    in    32    write data
``apb_prdata``    out   32    read data, valid in the cycle in which ``apb_pready`` is high
``apb_pready``    out   1     ends the access phase
``apb_pslverr``   out   1     the access failed, valid with ``apb_pready``
================= ===== ===== ==============================================================

The registers in the APB domain answer in the first access cycle. The core's registers are reached through a
four-phase request and acknowledge handshake and answer after about 3 ``apb_clk`` cycles. ``apb_pready``
stays low while the APB domain is in reset. The slave answers any cycle with ``apb_psel`` and
``apb_penable`` high, so an access whose setup phase fell into the APB reset is still served.

Registers
~~~~~~~~~

======== ================ ====== ====== =============================================================
Address  Name             Access Domain Description
======== ================ ====== ====== =============================================================
0x000    ``ID``           RO     APB    identification, reads 0x5AA7_0001
0x004    ``BRIDGE``       RO     APB    bit 0: core in reset; bit 1: the last core access ended with an error
0x100    ``CONTROL``      RW     core   bit 0: write 1 to clear the counters 0x10C to 0x120; reads 0
0x104    ``SHIFT``        RW     core   bits 3:0: bucket shift, taken at the start of each query; reset 0
0x108    ``STATUS``       RO     core   bit 0 query open; bit 1 sweep; bit 2 rebuild; bit 3 draining;
                                        bits 15:8 tag of the current or last query
0x10C    ``QUERIES``      RO     core   queries ended
0x110    ``POSTINGS``     RO     core   postings scored
0x114    ``DROP_BEATS``   RO     core   beats taken and dropped outside a query or after its end
0x118    ``DROP_IDS``     RO     core   postings dropped for an ID at or above ``BANKS`` times 2,048
0x11C    ``OVERFLOWS``    RO     core   queries whose trailer has ``overflow`` set
0x120    ``REBUILDS``     RO     core   candidate list rebuilds
0x124    ``BANKS``        RO     core   the ``BANKS`` parameter (8)
======== ================ ====== ====== =============================================================

Counters are 32 bits wide and wrap. Reserved bits read 0 and ignore writes. An access to any other address
ends with ``apb_pslverr`` high, reads 0 and has no effect. A write to a read-only register is ignored and ends
without error.

Ring
----

A neighbour's result ring passes the block in ``ring_clk``, west to east, through two register stages. It has
no ready and no path to the other domains.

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

Every beat that enters after the ring domain's reset has ended leaves exactly two cycles later, with its tag
and data unchanged. ``ring_out_valid`` is low while the ring domain is in reset, and a beat offered before
its reset ends is dropped. Tag and data outputs are undefined while ``ring_out_valid`` is low.

Test
----

============== ===== ===== ==============================================================================
Port           Dir   Width Description
============== ===== ===== ==============================================================================
``test_mode``  in    1     bypasses the reset synchronisers; 0 in functional operation
``scan_enable`` in   1     shift enable of every scan flop and open enable of every clock gate
``scan_in``    in    14    chains 0 to 11 in ``clk``, 12 in ``ring_clk``, 13 in ``apb_clk``
``scan_out``   out   14    the same chains; tied low in the RTL and connected when the chains are stitched
============== ===== ===== ==============================================================================

Requests that meet
------------------

=============================================== ==============================================================
Case                                            Outcome
=============================================== ==============================================================
Two lanes of one beat name the same document    Both are scored in lane order, so the document gains the
                                                impact twice (saturating). Each counts against the budget.
Two lanes go to one bank or one word            Both are scored, one read-modify-write each, in lane order.
                                                The second sees the first's result through forwarding.
A beat whose lanes need a full bank queue       The beat waits with ``post_ready`` low; no lane is taken
                                                until every queue it needs has room.
Budget reached inside a beat                    Lanes are counted in order 0 to 3; lanes after the one that
                                                reaches the budget are dropped and not counted.
Budget reached by the beat with ``post_last``    The end reason is 1 (budget).
Segment header with ``post_last``               Its termination check runs before the query ends, so the
                                                reason is 2 if the check ends the query, and 0 otherwise.
Budget, ``post_last`` and a bound end together  The end reason is the condition first in stream order; a
                                                bound check belongs to the position of its header, so a
                                                bound end decided after ``post_last`` still reports 2.
A query ends while the other list drains        ``post_ready`` is held low from the end of that query until
                                                the drain finishes.
``result_ready`` held low                       The drain stops with its beat held. Postings are still taken
                                                until a query ends while this drain is unfinished.
``SHIFT`` written while a query is open         The new value applies from the next query start.
``CONTROL`` clear in a cycle that counts        The clear wins; that cycle's count is lost.
APB access to a core register during core       The access ends at once with ``apb_pslverr`` high and read
reset                                           data 0, and the write has no effect.
Core reset during a core register access        The access ends with ``apb_pslverr`` high. Afterwards the
                                                register holds its reset value: the core does not act on a
                                                request that was raised before its reset ended.
APB reset during a core register access         The write is either done with its full data or not done. No
                                                read data is returned. The next access waits until the core
                                                has dropped its acknowledge.
Ring beat during the ring reset                 Dropped.
=============================================== ==============================================================
