Score-at-a-time slice
=====================

``saat_slice`` is one slice of the search accelerator's query evaluator. It takes impact-ordered postings from
the slice's decompressor, accumulates a 15-bit saturating score for each of its 16,384 documents, tracks the
bucket of the k-th best score, keeps the documents that can still reach the top k in a candidate list, and
sends that list to the result port when the query ends. A neighbour's result ring passes through the block on a
clock of its own. Ports, beat formats and registers are given in ``interface.rst``.

The design is implemented flat, as one level with the top module ``saat_slice``, in ASAP7 at 1.067 GHz. It
is planned at 59,250 cells, ten SRAM macros among them, which is the size of its first synthesis (see Size
below).

This specification describes release 3.0. It is implemented from synthesis on the outline, pins, macros,
clocks and modes given below, and it holds spare cells for later metal-only changes (see Spare cells).

Clocks, modes and resets
------------------------

=============== ========== ========= ==============================================================
Clock           Period     Frequency Domain
=============== ========== ========= ==============================================================
``clk``         0.937 ns   1.067 GHz every unit except the ring and the APB interface
``ring_clk``    0.833 ns   1.2 GHz   the two ring stages
``apb_clk``     10 ns      100 MHz   the APB slave and its side of the register bridge
=============== ========== ========= ==============================================================

The three clocks are asynchronous to each other. There are two timing modes. In ``func`` the clocks run at
the periods above with ``test_mode`` and ``scan_enable`` held at 0. In ``shift`` both are 1 and every clock
runs at 10 ns.

Each domain has an active-low reset port. The port is sampled by a ``reset_sync`` wrapper of two plain flops
in its own domain, so that the domain enters and leaves reset on its own clock edges. Its clock must run
during reset. Flops behind the synchroniser use a synchronous reset, because no ASAP7 scan flop has an
asynchronous one, and datapath registers have no reset. The registered reset forces ``post_ready``,
``result_valid``, ``apb_pready`` and ``ring_out_valid`` low and holds every clock gate open, so that flops
behind a gate are reset too. ``test_mode`` bypasses the synchronisers.

Each reset acts on its own domain only:

=============== ===================== =========================================================================
Reset           Minimum length        Effect
=============== ===================== =========================================================================
``rst_n``       64 ``clk`` cycles     The open query, both candidate lists and any drain are discarded without a
                                      trailer. Core registers and counters return to their reset values. After
                                      the reset ends, every accumulator word is swept to tag 0 and
                                      ``post_ready`` stays low until the sweep has finished, at most 300 cycles.
``apb_rst_n``   4 ``apb_clk`` cycles  An access in progress is abandoned without ``apb_pready``. A core register
                                      write in flight is either done or not done. The core keeps running.
``ring_rst_n``  4 ``ring_clk`` cycles Both ring stages empty and ``ring_out_valid`` stays low. Beats offered
                                      before the reset ends are dropped.
=============== ===================== =========================================================================

The core reset must be long enough for the register bridge to see it. The core enters reset at most 2
``clk`` cycles (1.9 ns) after ``rst_n`` falls. Its reset flag then passes a two-flop synchroniser in
``apb_clk`` and is seen within 3 ``apb_clk`` periods (30 ns). The APB side ends a pending core access at its
next edge and drops the request (10 ns), and the request's fall passes the core's synchroniser in 3 ``clk``
cycles (2.8 ns). The sum is 44.7 ns, so the core must stay in reset for at least 48 cycles, and 64 cycles
(60 ns) are required. The core also ignores a request that it finds raised when its reset ends, until it has
seen that request fall, so a core access that ended with ``apb_pslverr`` is never carried out later.

The APB and ring resets need 2 cycles for their synchronisers and one more to clear their state, so 4 cycles
of their own clock are required.

Normal operation
----------------

A query is a sequence of segments in descending impact order. It starts with a header beat whose ``first``
bit is set, which gives k, the postings budget and the bound. Each later segment starts with a header that
gives the remaining bound, and its posting beats carry the segment's impact and up to four document IDs.
``post_last`` marks the last beat of the query.

For each valid lane the slice adds the beat's impact to the document's score, saturating at 32,767. A document
ID maps to bank ``id mod 8`` and row ``id div 8``, and the row gives word ``row[10:3]`` and lane ``row[2:0]``
of that bank's accumulator. Every lane that is scored counts one posting.

When the query ends, its candidate list is closed and sent on the result port, highest bucket first,
followed by a trailer. Meanwhile the next query fills the other list. Each document whose final score lies in
a bucket at or above the query's final k-th bucket is sent at least once, and the highest score sent for a
document is its final score. A document can appear more than once, with older scores, because the list keeps
every admitted update.

Query states
~~~~~~~~~~~~

While no query is open, a header with ``first`` set opens one. Every other beat is taken and dropped, and
counted in ``DROP_BEATS``. A first header that also carries ``post_last`` opens and ends an empty query.

An open query ends in one of three ways:

* End of stream: the beat with ``post_last`` has been scored.
* Budget: the number of postings scored reaches the budget. Lanes are counted in order 0 to 3, and the lanes
  after the one that reaches the budget are dropped.
* Bound: a termination check at a segment header finds that no document can still reach the k-th bucket.

After a budget or bound end, beats are taken and dropped until ``post_last``. The end reason is the condition
that comes first in stream order. A bound check belongs to the position of its header, so a check that is
decided after a later budget end or after ``post_last`` still gives reason 2 if it ends the query.

After the last beat of a query has been taken, ``post_ready`` stays low until every update of that query has
retired, its list has been closed (and rebuilt if needed, see below), and the other list has finished draining,
including its trailer. The next query's first header is taken after that.

Accumulators
------------

Each of the eight banks holds 2,048 documents in one 256x128 single-port SRAM. A word holds eight 15-bit scores
in bits 119 to 0 (lane i in bits 15i+14 to 15i) and the query tag in bits 127 to 120. Queries get tags in order,
empty queries too: 1 for the first after a core reset, then 2, 3 and so on, and 1 again after 255. A word whose
tag differs from the query's reads as eight zero scores, and its write-back stores the query's tag and clears the
other seven lanes. Tag 0 marks a cleared word and is never given to a query.

After every core reset, and before tag 1 is given out again after tag 255, the slice sweeps every accumulator
word to tag 0. The sweep writes one word per cycle in every bank and takes 256 cycles. It also clears the
random contents of the macros at power-up.

Each bank reads a word in one cycle and writes it back three cycles later. Its next read comes two cycles after
the first, before that write lands, so the bank keeps the last result word in its write register and forwards
it in place of the read word when the previous update went to the same word. The forward is qualified by a
valid bit that is reset, cleared in every idle slot and cleared by the sweep, so that a write register left
from before a reset or a sweep is never forwarded. Reads of the two bank groups alternate: even banks read on
even cycles and odd banks on odd cycles, so four banks produce an update in every cycle.

Back-to-back updates to one word never stall. The forward select, the tag check and the lane select are made in
the cycle after the read, from the write register, which only loads in an update slot or a sweep and therefore
still holds the same word. The old score and the base word are registered there, so the loop that must close in
one cycle is the saturating add and the merge into the write register. The SRAM output is registered in the same
step, so the macro's 218 ps clock-to-output is not in the add's cycle.

Buckets and the k-th bucket
---------------------------

A score's bucket is ``min(63, score >> shift)``, with ``shift`` from the ``SHIFT`` register, taken at query
start. The histogram counts documents with a non-zero score. For each bucket b it keeps ``count[b]``, the number
of documents whose bucket is at or above b. An update that moves a document from bucket o to bucket n adds one
to every count in (o, n]. A document's first score (old score 0) adds one to every count in [0, n]. Four updates
are applied in every cycle.

The k-th bucket t is the highest bucket whose count reaches k, or 0 while fewer than k documents have a score.
It is recomputed from the counts in every cycle, one cycle behind them, and it never falls during a query. A
bucket b is occupied when ``count[b]`` is greater than ``count[b+1]`` (``count[64]`` is 0).

Termination check
~~~~~~~~~~~~~~~~~

Each segment header starts a check with its bound B. The check waits until every posting taken before the header
has reached the counts and t has been recomputed from them. It then takes n, the highest occupied bucket below t.
The highest score that any document outside buckets t and above can reach is
``(n + 1) * 2^shift - 1 + B``, or B if no bucket below t is occupied (unseen documents have score 0). The query
ends with reason bound if t is at least 1 and that score is below ``t * 2^shift``.

A check is decided at most 52 cycles after its header is taken, counted as in Pipeline from cycle 0 with the
header in the input buffer (cycle 9 when no posting is ahead of it). The bound rests on the input buffer, the
two-entry operation buffer and the bank queue, which together hold at most 22 postings of one bank ahead of the
header, and on the bank's rate of one posting every two cycles.

The check does not stop the input. Postings taken while it is pending are still scored, and the trailer's
postings count says how many were scored. The value of t at the decision is latched as the query's final t.
For an end of stream or budget end, t is latched once every posting of the query has reached the counts.
Admission compares each update with the t that a decision in the same cycle sees, and with the latched value
once there is one. The later scores can only move documents up, so every document at or above the final t is
still sent.

Candidate list
--------------

A candidate entry is 32 bits: the document ID in bits 13 to 0, the score in bits 28 to 14 and a valid bit in
bit 31. Two 64x256 SRAMs each hold 512 entries, eight to a word, for one query while the other list drains.

An update is a candidate when its new score is not zero and its new bucket is at or above t. A candidate whose
bucket is above t is admitted while the list has a free entry. Because many documents of a large segment can tie
at bucket t, a candidate at exactly bucket t is admitted only while more than 128 entries are free, and those
128 are kept for candidates above t. A candidate that is not admitted is lost, and the writer keeps the
highest bucket that lost one.

While a list fills, the writer keeps for each bucket the number of its entries and the first word that holds
one. When the query ends, these, the final t, the shift, the tag, the end reason and the postings count are
frozen into a drain context kept with that list, because the next query replaces the live values at once.

Rebuild
~~~~~~~

A lost candidate whose bucket is at or above the final t can leave a document out, or leave only an older score of
it in the list. When the highest lost bucket is at or above the final t, the slice rebuilds the list from the
accumulators before it closes it. The list is emptied and every document of the slice is read twice through the
banks, four a cycle (4,096 beats a pass), as postings of impact 0. These change no score and no histogram count,
and they are counted neither in ``POSTINGS`` nor in the trailer's postings. The first pass admits every document
whose bucket is above the final t, which fits because fewer than k such documents existed at the decision and only
the postings then in flight can add more. The second pass admits the documents at exactly the final t while
entries are free. The trailer then sets ``rebuilt``, and sets ``overflow`` with ``lost`` equal to the final t only
if a document of the second pass did not fit. A rebuild takes about 8,200 cycles and is counted in ``REBUILDS``.
During each of its two passes ``post_ready`` is low. After a rebuild every document appears once, with its final
score.

Drain
~~~~~

The drain reads the closed list bucket by bucket, from 63 down to the final t. For each bucket that has entries
it reads from that bucket's first word, sends the entries of that bucket in list order, and stops when the
bucket's count has been sent. Entries below the final t are never sent. The trailer follows the last candidate.

With ``result_ready`` held high the drain takes at most ``5 + sum(1 + R(b) + C(b))`` cycles over the buckets b
that have entries, where R(b), at most 64, is the number of words read for bucket b and C(b) its entries, at most
512 in all. With all 64 buckets full this is 3 + 64 x 65 + 512 + 2 = 4,677 cycles, and the close adds about 10, so
the drain ends within 5,000 cycles of the query's end. In normal traffic the candidates sit in a few buckets near the top and the drain takes little more than one
cycle per candidate.

Pipeline
--------

The table counts cycles from the one in which a posting beat is taken.

===== ==================================================================
Cycle Stage
===== ==================================================================
0     beat in the input register, lanes decoded, budget applied
1     room check and write to the bank queues
2     SRAM read (3 when the queue head waits for the bank's read phase)
3     read word registered, forward select and tag check
4     saturating add into the write register
5     write back; buckets and update record registered
6     record at the south band: threshold compare and admission
7     histogram counts updated; candidate packed into the list word
8     k-th bucket recomputed from the counts
===== ==================================================================

A marker takes no read slot. It passes the bank between two slots, so the termination check sees the counts two
cycles after the last marker record arrives.

A posting reaches the threshold check within 10 cycles of being taken when it meets no other posting in its
bank queue. It takes 6 or 7 cycles, which leaves three for pipeline registers on long wires. The testbench asserts this bound on
the stage valid bits.

A beat's lanes enter the bank queues only when every queue that they need has room for them. Each queue takes up
to four entries a cycle. A header beat places a marker in every queue, so that the termination check and the query's end wait
exactly for the postings that came before them.

Throughput
----------

The slice scores four postings a cycle over a uniform spread, defined here as full beats of which each aligned
pair covers every bank once, in any order. Each bank then gets one update every two cycles, which is its
read-modify-write rate. The workload run of the testbench prints three figures:

=================================== ============================================================================
Figure                              Definition
=================================== ============================================================================
``postings_per_kcycle``             1,000 times the postings taken over the cycles in which a posting beat was
                                    offered, from the 64th posting beat to the last of one query of 16,384
                                    postings with a balanced spread. The goal is at least 4,000.
``postings_per_kcycle_random``      the same for independent uniform IDs, where queueing keeps the rate below
                                    4,000 because each bank's capacity equals its load
``postings_per_kcycle_queries``     over back-to-back queries of 4,096 postings with k of 128, counting every
                                    cycle from the first beat to the last, with query switches and drain waits
=================================== ============================================================================

Registers and crossings
-----------------------

The APB slave decodes a 4 KB space. ``ID`` and ``BRIDGE`` live in ``apb_clk``. Every other register lives in
``clk`` and is reached through a four-phase request and acknowledge pair of ``sync_cell`` synchronisers, with
``apb_pready`` low until the acknowledge returns. The request's address, data and direction are held in flops
without reset, so an APB reset during an access leaves a write done or not done, never done with other data.
The core's reset flag reaches the APB side through a ``sync_cell``. While the flag is set, a core access ends
at once with ``apb_pslverr`` high and read data 0, and an access that is waiting for its acknowledge ends the
same way. The ring stages have no path to the other domains.

The read-only core register ``STALLS`` at 0x128 counts the cycles in which a posting beat waits
(``interface.rst``, Registers). The posting input flags a cycle in which ``post_valid`` is high and its ready flop
is low. The flag is taken from the flop rather than from ``post_ready``, which differs from it only during a core
reset, when nothing is counted. The register bridge registers the flag with the other counter events and counts
it beside them, so ``STALLS`` is reset and cleared with them. A flop of its own, ``stalls_full``, is set at the
edge at which the count reaches 0xFFFF_FFFF and then holds the increment off, so the compare with the count feeds
only that flop and stays out of the counter's cycle. It is read as ``STATUS`` bit 4 and cleared with the count.

Floorplan
---------

Size
~~~~

Three requirements of the statement of work fix the bank count, and with it the size. One 256x128 macro holds
2,048 documents, so the 16,384 documents of a slice need eight accumulator banks. A bank does one
read-modify-write every other cycle, so four postings a cycle need eight banks as well. The eight accumulator
macros and the two candidate macros are the ten SRAMs. The first synthesis of this design (run r01) has 59,250
cells, the ten macros included and scan flops not yet swapped in, against the statement of work's estimate of
about 50,000 instances. That figure is the planned size. Fewer banks would miss both the document range and
the rate, and each further pair of banks adds about 8,000 cells.

Outline
~~~~~~~

The outline is a 3:2 rectangle, long side east-west, sized for 52% utilization. Utilization is the area of
standard cells (scan flops and taps included) and macros over the core area, measured after placement and
before the clock tree. The outline was fixed at RTL freeze from the stitched design (``runs/index.rst``):

=================================== ==========
Item                                Area (um2)
=================================== ==========
Standard cells after scan stitching 9,248
Tap cells                           252
Macros (eight 256x128, two 64x256)  14,348
Total                               23,848
=================================== ==========

At 52% the core needs 45,862 um\ :sup:`2`, which at 3:2 is 262.28 by 174.86 um. The flow rounds the width to
whole sites (0.054 um) and the height to whole rows (0.27 um), so the core is 262.28 by 174.96 um (648 rows,
51.97%). A margin of 2.16 um (eight rows) on every side holds the pins, and the die is 266.60 by 179.28 um
(47,796 um\ :sup:`2`).

The design runs from north to south:

* The north band, about 15 um deep, holds the input register, the crossbar and the bank queues, below the
  posting pins.
* The middle band holds the eight accumulator macros (16.72 by 84 um) in four mirrored pairs. Each pair faces
  a channel with its pin edges, and the channel holds both banks' read-modify-write pipelines. The five gaps
  beside the pairs must each be at least 14 um, because a row segment shorter than that next to a macro gets no
  tap cell. The channel takes what is left, up to 15 um. That is (262.28 - 5 x 14 - 8 x 16.72) / 4 = 14.63 um,
  which rounds down to 14.58 um of whole sites and leaves gaps of 14.04 um.
* The south band holds the two candidate macros (33.25 by 46.8 um) on the core's south edge, 30 um apart and
  facing each other across the candidate writer and the drain, with the histogram and threshold unit beside
  them. The APB block sits at the west end of the band.

The bands need 15 + 84 + 14 + 46.8 = 159.8 um of the core's height, which leaves about 29 um between the
candidate macros and the middle band for the south band's logic.

The ring enters on the west edge and leaves on the east edge at the middle band's height. Stage one sits just
inside the west edge and stage two just inside the east edge, and the 265 wires between them run on M6 over
the macros, which block only M1 to M4. Crossbar and update wires cross the ring on M5 and M7.

Signals use M1 to M7, and power uses M8 and M9 only above the M1 and M2 rails. The supply straps run
north-south on M9, 1.2 um wide at an 8 um pitch for each supply, and are the block's supply pins. Via stacks of
two cuts join them to the rails and to the macros' M4 pins, so M8 carries only the stacks' landing pads. M8
straps of their own would cross the other supply's stacks, which the grid generator does not avoid.

Pin plan
~~~~~~~~

Every port is placed by ``flow/pins.tcl`` in bit order, centred on a routing track of its layer, and fixed
before placement. A port that the plan does not name stops the floorplan. Pins on the north and south edges
are on M5 and pins on the west and east edges on M6.

=================== ========== ===================================================== ===================================
Group               Edge       Order                                                 Position and pitch
=================== ========== ===================================================== ===================================
Ring in             west       ``ring_in_valid``, ``ring_in_tag[0]`` to ``[7]``,     centred on the middle band,
                               ``ring_in_data[0]`` to ``[255]``, south to north      0.256 um (four M6 tracks)
Ring out            east       the same order, bit i at the y of ``ring_in`` bit i   as ring in
Ring clock, reset   west, east ``ring_clk`` on the west, ``ring_rst_n`` on the east  2 um below the ring pins
Postings            north      ``post_valid``, ``post_ready``, ``post_header``,      0.768 um (16 M5 tracks), ``clk``
                               ``post_last``, ``post_keep[0]`` to ``[3]``,           in the middle of the edge, between
                               ``post_data[0]`` to ``[63]``, ``rst_n``, west to east ``post_data[27]`` and ``[28]``
Results             south      ``result_valid``, ``result_ready``, ``result_last``,  centred on the edge, 0.48 um
                               ``result_data[0]`` to ``[63]``, west to east          (10 M5 tracks)
APB                 south      ``apb_clk``, ``apb_rst_n``, ``apb_psel``,             from 4 um east of the west end,
                               ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,       0.672 um (14 M5 tracks)
                               ``apb_pwdata``, ``apb_prdata``, ``apb_pready``,
                               ``apb_pslverr``, buses bit 0 first
Test                south      ``test_mode``, ``scan_enable``, ``scan_in[0]`` to     from 30 um east of the middle,
                               ``[13]``, ``scan_out[0]`` to ``[13]``                 1.296 um (27 M5 tracks)
=================== ========== ===================================================== ===================================

The ring's 265 pins take 264 x 0.256 = 67.6 um of the middle band's 84 um on each edge. Bit i of the ring
sits at the same height on both edges, so that neighbouring slices join by straight M6 wires. The ring reset
enters on the east edge so that its synchroniser sits beside the east stage. From the west edge, the reset's
gate into ``ring_out_valid`` cannot meet the 333 ps output budget (run r04), whereas the west stage has a whole
cycle for the long wire. On the south edge the APB pins (55 um) sit beside the APB block, the
result pins (32 um) beside the drain, and the test pins (38 um) east of the results. The coordinates are given
in ``integration.rst``.

Clock structure
~~~~~~~~~~~~~~~

``clk`` enters in the middle of the north edge, ``ring_clk`` on the west edge beside the west ring stage and
``apb_clk`` at the west end of the south edge beside the APB block. The SRAM clock pins are disconnected before the tree is built
and then hung on the register tree at a tap about 50 ps earlier than the registers around them. The macros
need 50 ps of hold on about 1,600 inputs, most of them driven straight from registers. A macro clocked early
gains that margin, whereas one clocked late would need the input data held 50 ps longer. The lead is sized at
the fast corner, and it costs the address and write-data setup paths, which are short, and gives the read path
the same amount.

Spare cells
~~~~~~~~~~~

Groups of spare cells stand in every standard-cell region, so that a later change of function can be made in metal
alone. ``flow/spares.tcl`` adds them after global placement and design repair, before legalization.

The groups stand on a grid of 9 columns by 6 rows over the core. Its pitch of 29.1 by 29.2 um divides the core
into steps of 30 um or less. Each grid point is moved to the nearest row site within 15 um that lies outside
the 2 um macro halos and outside the pin keep-outs, which reach 5 um around each port pin's point on the core
edge. The two grid points over the candidate macros have no group, which leaves 52 groups. In run r21 every
standard-cell site lies within 20.8 um of a group.

The cells of a group are placed in the rows nearest its point. The mix grows with the nearby flops, which are
the flops of the register-heavy units (the register bridge, the query control and the bank queues of the
crossbar) within 25 um of the point. Every spare cell is LVT (``_ASAP7_75t_L``). The spare gates use x1 drives
because the don't-use list bars the sub-unit drives, and a spare must meet the same rules as any cell that a
metal change joins.

.. list-table::
   :header-rows: 1
   :widths: 30 44 12 14

   * - Master
     - Cells in a group
     - Inputs on
     - Cells
   * - ``SDFHx1``
     - 1, and 1 more for every 30 nearby flops, at most 8
     - tie-low
     - 144
   * - ``BUFx4f``, ``BUFx2``
     - 1 each, and 1 more of each for every 100 nearby flops, at most 4 each
     - tie-low
     - 77 each
   * - ``INVx1``
     - 2, or 4 beside 100 or more nearby flops
     - tie-low
     - 134
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each, or 3 each beside 100 or more nearby flops
     - tie-high
     - 119 each
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each, or 2 each beside 100 or more nearby flops
     - tie-high
     - 67 each
   * - ``AOI22x1``, ``OAI22x1``, ``NAND3x1``, ``NOR3x1``
     - 1 each
     - tie-high
     - 52 each
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - --
     - 52 each

In run r21, 15 of the 52 groups stand beside 100 or more nearby flops. The 1,116 spare cells take 145.8
um\ :sup:`2`, 1.51% of the cell area, and raise the utilization after placement from 51.95% to 52.27%.

A spare cell is named ``spare_C_R_TYPE_I``, where C and R are the grid column and row of its group, TYPE is its
master without ``_ASAP7_75t_L`` and I counts the group's cells of that master from 0 (``spare_1_0_SDFHx1_7``).
The group's tie cells drive the nets ``spare_C_R_tie_hi`` and ``spare_C_R_tie_lo``. Flops, buffers and
inverters have every input on the tie-low net, and the other gates have theirs on the tie-high net. No spare
output is connected.

The spare gates, the tie cells and the tie nets are don't-touch, so repair and hold fixing leave them alone. The
spare flops are left free, because a don't-touch flop stops the clock tree builder. Each spare flop's ``CLK`` is
a sink of the ungated ``clk`` tree, its ``D``, ``SI`` and ``SE`` are on the tie-low net and its ``QN`` is
unconnected. The scan stitcher passes over the spare flops by name, so they are on no chain and the twelve core
chains keep their balance. The scan check judges them on a line of its own (``spare_flops``), which requires a
clock from ``clk`` through buffers only, tied inputs, an unloaded output and no chain.

A later metal-only change uses these cells and no others. It joins a spare's inputs and output to the logic in
metal and cuts the tie connections of the joined pins only, so that unused inputs stay tied. A spare flop whose logic runs behind a clock gate, or on ``ring_clk``
or ``apb_clk``, must be moved in metal to the nearest leaf net of that logic's own clock source, behind the same
port or clock gate as the logic that it joins. The nearest leaf of another clock will not do, because the flop
would then be clocked in the wrong domain or outside its clock gate. Placement and every base layer stay as
built. The change's frozen table in sign-off keeps the ports, pins, pin order, outline, placement, clock tree and
base layers, with an exception only for each moved clock sink.

``make spare-check`` runs ``scripts/check_spares.tcl`` on the final database against the list written at
placement (``reports/spares.txt``). It requires the count of each master as placed, the master that each name
gives, don't-touch on every gate and tie cell, every spare within 10 um of its group's point, gate inputs on the
group's tie nets, unloaded gate outputs and every site within 25 um of a group. ``make spare-check-bad`` shows
it failing on a broken copy of the database.

``make spare-coverage`` (``scripts/spare_coverage.py``) shows how far the spares would carry a change like
ECO 1. It maps each of the 442 cells of ECO 1's patch, taken from release 1.1's build, by a recipe onto the
free spares within 25 um of the cell's position in release 1.1, and it checks every recipe against the
Liberty functions. On the final database of r21, 97 of the 442 cells find their spares, 17 of the 33 flops
among them. By the recipes the whole patch takes 744 spare cells (run r18), more than the groups near it hold,
so a change of ECO 1's size cannot be made in metal alone.

Scan
----

Every flop is a scan flop. Chains 0 to 11 are core chains within 5% of each other in length, chain 12 holds the
ring's flops and chain 13 the APB domain's. No chain ends on a synchroniser's first stage, and every chain ends
on a flop that its domain's reset clears, so each ``scan_out`` bit is 0 or 1 after reset in the functional mode.
Each ``scan_in`` has its own buffer at the pin. In ``shift`` mode
``scan_enable`` opens every clock gate. The scan ports stand in the RTL with the outputs tied low, and the flow
stitches the chains.

Verification
------------

The testbench ``tb/saat_tb.sv`` drives every port of the slice and checks each query against the reference
model in ``tb/saat_model.sv``: the candidates sent, the trailer and the counters. On every run it also checks
that ``post_ready``, ``result_valid``, ``apb_pready`` and ``ring_out_valid`` are low while their domain is in
reset, that ``post_ready`` rises 256 to 301 cycles after a core reset ends, that a result beat holds while
``result_ready`` is low, and that every ring beat leaves two cycles after it entered. Outside reset,
``ring_out_tag`` and ``ring_out_data`` must change only together with a valid beat, because the east stage
loads them only for a valid beat. A run is chosen with plusargs, prints its progress, and ends with ``BENCH
PASS`` or ``BENCH FAIL``. Each test has a watchdog of its own.

Sign-off uses the twelve runs listed in ``design.json``:

=============================== ==================================================================================
Run                             Content
=============================== ==================================================================================
``test=workload``               the three throughput figures
``test=random``, seeds 1 to 3   150 random queries each, with stray beats, budgets, bounds, shift changes,
                                ``result_ready`` patterns, ring traffic and APB accesses beside them
``test=review``                 the failing cases of the design review
``test=resets``, seeds 1 to 3   the reset cases below, seeds 2 and 3 from random flop and memory contents
``test=apb``                    registers, address decoding, counters and status bits
``test=endings``                end reasons and their order, saturation, losses, rebuilds and the tag wrap
``test=ring``, seed 1           ring traffic at random rates with ring resets of 4 to 20 cycles
``test=holds``                  ring tag and data held between sparse beats, and ``post_ready`` held low through
                                both passes of a rebuild after a budget end, with dropped beats offered during
                                each pass
=============================== ==================================================================================

STALLS checks
~~~~~~~~~~~~~

The model counts ``STALLS`` from the ports. At every rising edge of ``clk`` it takes ``post_valid``,
``post_ready`` and the core reset as the testbench sees them, and keeps a running total of the edges at which a
beat waited. The register holds the total since its base, which is the total at the last clear or core reset.
The event flop and the counter each take one edge, so a read that the bridge captures at edge P returns the
total up to edge P-2 less the base, and a clear that acts at edge C moves the base to the total up to edge C-1.

The testbench places every core access at a ``clk`` edge. The APB slave raises its request at the first APB
edge after ``apb_psel`` rises, and the bridge acts at the third ``clk`` edge after that one, when both flops of
the request's ``sync_cell`` hold it. A ``clk`` edge at the same instant as the APB edge may or may not see the
request, so both candidate edges are then allowed. The placement is used only if ``apb_pready`` is seen 30 to
40 ns after the bridge edge, which is the time the acknowledge needs to return. Otherwise the start and the end
of the access bound the edge, and a read must lie within the range that these edges and the base give. A read
during which the total did not move fixes the base. A clear that ends with ``apb_pslverr`` or is cut by an APB
reset leaves the base open until a later core access ends.

With reads and clears placed at one edge, a count that lands one edge early or late shows in any read or clear
that falls inside a stall. Each run ends by printing its number of ``STALLS`` reads and how many of them were
exact, and in the twelve runs every read is exact. These steps check ``STALLS``:

=============================== ==================================================================================
Run                             Step and check
=============================== ==================================================================================
every run                       ``STALLS`` is read with the other counters after the traffic and with the reset
                                values, and must equal the model's count. ``test=ring`` has no postings and must
                                read 0.
``test=random``, seeds 1 to 3   reads among the APB accesses beside the traffic, most of them while a beat waits
``test=apb``                    the reset value, reads at 0x128 and 0x12B without error, an ignored write, and
                                ``apb_pslverr`` at 0x12C to 0x13C. A drain held by ``result_ready`` with the
                                next query ended behind it makes a beat wait, and ``STALLS`` is read, cleared by
                                ``CONTROL`` and read twice more 100 cycles apart while the beat still waits.
                                These three reads and the clear must each be placed at one edge, and the read
                                once the beat is taken must be exact. A beat is then offered through a core reset
                                of 600 cycles and the sweep after it. The first core access after the reset reads
                                ``STALLS``, and the exact check once the beat is taken shows whether an edge of
                                the reset was counted.
``test=holds``                  two reads 300 cycles apart while a dropped beat waits for a rebuild pass, which
                                must differ by at least 300
``test=resets``, seeds 1 to 3   after the SHIFT read placed at the end of a core reset, the first core access
                                without error reads ``STALLS`` while the sweep refuses the next first header
=============================== ==================================================================================

None of the twelve runs reaches the top of the count, so the saturation has a testbench of its own
(``tests/saturation/``, ``make saturation``). It loads the counter near its top, by a deposit in the RTL and by a
one-edge force of each counter flop's D pin with scan enable low in ``1_synth.v`` and ``9_final.v``, and checks
the last increments, the held value, ``STATUS`` bit 4, a clear at the top, a clear and a counted edge at one edge,
the first core access after a clear and a core reset at the top. ``make saturation-faults`` plants seven faults
in copies of the sources (among them release 2.0's wrapping bridge), each of which the testbench must catch, and
``tests/proofs/run.sh`` proves on z3 that the count never wraps and never falls but by a clear or a core reset,
and that bit 4 equals the flag.

``make stalls-faults`` shows that the runs see such faults. It runs ``tests/cases/run_bench_faults.sh`` on
``tests/cases/stalls``, which plants each patch of that folder in its own copy of ``rtl/``, builds the testbench
with Verilator and runs the twelve runs on every copy. The script fails unless every run passes on the unchanged
copy and at least one run fails on each fault. With two copies built at once it took 11 minutes on the sources
of release 3.0. These are the faults and the runs that fail on them:

=========================== ===================================================== ===========================
Patch                       Fault                                                 Failing runs
=========================== ===================================================== ===========================
``event_flop_skipped``      the counter adds the stall flag without the event     random, resets, ``apb``,
                            flop                                                  ``holds`` (8)
``event_registered_twice``  a second flop behind the event flop                   the same 8
``clear_late``              ``STALLS`` alone cleared by a registered copy of the  ``apb``
                            clear
``event_flop_no_reset``     the event flop has no reset                           resets, ``apb`` (4)
``read_value_late``         the bridge captures a registered copy of the count    the same 8 as the first
``ready_late``              the flag uses a registered copy of the ready flop     every run but ``workload``,
                                                                                  ``endings`` and ``ring`` (9)
``valid_late``              the flag uses a registered copy of ``post_valid``     every run but ``ring`` and
                                                                                  ``holds`` (10)
=========================== ===================================================== ===========================

A flag taken from ``post_ready`` rather than the ready flop is not among them, because the two differ only
while the core is in reset, when nothing is counted.

Resets
~~~~~~

Every reset below is applied at the minimum length given in Clocks, modes and resets unless a length is named.
The table maps each reset case to the run and the step of it that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Case
     - Run
     - Step and check
   * - Core reset alone in mid-traffic
     - ``test=resets``, every seed, and ``test=review``
     - A query of 1,024 postings is cut 60 to 200 cycles after it starts, and SHIFT and every counter must read
       their reset values afterwards. Case R6 of ``test=review`` drops ``rst_n`` 0.4 ns before an edge that
       takes a beat.
   * - APB reset alone in mid-traffic
     - ``test=resets``, every seed
     - The reset falls during a SHIFT write while a query runs, twice.
   * - Ring reset alone in mid-traffic
     - ``test=resets``, every seed, ``test=ring`` and ``test=holds``
     - Six resets during ring traffic at full rate, and more during random and sparse traffic.
   * - Access in the first cycle after the core reset ends
     - ``test=resets``, every seed
     - A first header is offered at the first ``clk`` edge after the end, and in a second pass one edge before
       it. ``apb_psel`` of a SHIFT read rises in the first ``apb_clk`` cycle after the end, and in the second
       pass in the last cycle before it. The read must end with ``apb_pslverr`` and data 0, or with SHIFT's
       reset value.
   * - Access in the first cycle after the APB reset ends
     - ``test=resets``, every seed
     - The setup phase of an ID read falls in the first cycle after the end, and in a second pass in the last
       cycle of the reset. It must return the ID.
   * - Beat in the first cycle after the ring reset ends
     - ``test=resets``, every seed
     - ``ring_in_valid`` is high in every cycle, so a beat enters at the first edge after the end and must
       leave two cycles later.
   * - Each reset alone from a random start
     - ``test=resets``, seed 2
     - Ring, APB and core reset one after another as the first event of the run.
   * - All three together from a random start
     - ``test=resets``, seed 3
     - All three at once as the first event. Seed 1 does the same from all zeros.
   * - All three together in mid-traffic
     - ``test=resets``, every seed
     - During a query and APB accesses.
   * - Core reset during a drain
     - ``test=resets``, every seed
     - A query of 512 postings with k 64 is reset 0 to 31 cycles after the first beat of its results is taken,
       with ``result_ready`` high in even passes and high in half the cycles at random in odd ones. The query
       after each reset, of 256 postings with k 16, must give exactly its own candidates and trailer, so that
       no entry of the candidate word read before the reset reaches the result port.
   * - Core reset in each cycle of a bridge transfer
     - ``test=resets``, every seed, and ``test=review``
     - A 64-cycle reset starts in each of the 100 ``clk`` cycles after a SHIFT write starts, which covers its
       five APB cycles and the release of the handshake, and SHIFT must read 0 afterwards. Case R7 of
       ``test=review`` repeats this in every second cycle.
   * - APB reset in each cycle of a bridge transfer
     - ``test=resets``, every seed
     - In each of the first ten APB cycles of a SHIFT write. SHIFT must hold its old value or the written one.
   * - All three together in each cycle of a bridge transfer
     - ``test=resets``, every seed
     - In each of the first ten APB cycles of a SHIFT write. SHIFT must read 0 afterwards.
   * - Ring reset in each cycle of a bridge transfer
     - ``test=resets``, every seed
     - In each of the first ten APB cycles of a SHIFT write. The ring has no crossing, so the write must end
       without error and take effect.
   * - Resets with ``test_mode`` high
     - ``test=resets``, every seed
     - Each port resets its domain directly.

A random start is made with Verilator's ``+verilator+rand+reset+2`` and a seed of the run's own, which fill
every flop and memory of the slice with random values. The testbench prints the first result and ring outputs
it sees, so that you can tell one start from another.

The step of a core reset during a drain is measured by three planted faults in ``tests/cases/drain``, each the
lost reset of one flag of the drain's read pipeline in ``rtl/result_drain.sv``: ``read_q`` (a read is under way),
``land_q`` (a word lands) and ``held_q`` (a word waits for the entry hold register). A flag that keeps its value
through the reset lets the word at the candidate memory's output be taken into the hold register after the
reset, and its entries are sent in the first bucket of the next query. ``make drain-faults``, which CI runs,
applies ``tests/cases/run_bench_faults.sh`` to that folder. On the present bench every run passes on the
unchanged RTL and the three ``test=resets`` runs fail on each fault, each with candidates of a bucket that no
scored posting reached (3.5 minutes with four copies built at once, at ``8de5d70``). ``land_q`` is high for
one cycle as each word lands, so few passes of the step reset the core in such a cycle: in seed 1 one pass of
the 32 does.

Mutants
~~~~~~~

The sign-off mutant check catches, with these runs, all 30 mutants of its default draw over all modules and
18 of the 20 in control logic. The other two change no output of the slice, so no run can catch them. Each of
them is decided by a proof in ``tests/proofs``, which you run with ``tests/proofs/run.sh`` (SymbiYosys with
Yosys and yosys-slang). The script runs every proof once more on a control, a change that does alter what the
proof covers, and it fails unless each proof passes and each control fails.

Each task runs the smtbmc engine on z3 beside abc pdr, because the installed Yices can pass a false property
on wide sums. On z3, ``slot_write`` passed in 444 s and ``rebuild_pass`` in 5 s, and both controls failed.
``rebuild_start`` passed in 270 s when the engine was Yices. On z3 it stays undecided: in a run of its own
for release 1.1 the induction of smtbmc had waited on z3 for over three hours and abc pdr had reached frame 15
after 3 hours 40 minutes, with no result from either. Mutant 102 therefore rests on ``rebuild_pass``, which
covers a pass that starts on empty queues, and the claim that every pass starts so is not proved on z3.

======= ======================================================= =====================================================
Mutant  Change                                                  Proof
======= ======================================================= =====================================================
109     Bank 2 of the crossbar writes its slot 6 whenever the   ``slot_write``: a miter of the crossbar against the
        slot is free, whether the operation needs it or not.    changed copy, started in reset, compares every
                                                                output. It closes by induction with the pointers
                                                                and the occupied slots of both copies equal, since
                                                                a free slot is written again before it is read.
102     ``pass_pending`` is set when a rebuild step finds the   ``rebuild_pass``: a pass that starts on empty bank
        operation buffer full.                                  queues and an empty operation buffer never finds
                                                                the buffer full. ``rebuild_start``: on the whole
                                                                slice, every pass starts that way, because it
                                                                waits for the END or PASS marker before it to
                                                                leave every bank, and nothing is queued behind
                                                                that marker.
======= ======================================================= =====================================================

The ``rebuild_start`` proof runs on the slice with the outputs of the threshold unit, the candidate writer, the
drain and the macros, the budget cut, the head of the input buffer, the rebuild step count, the tag and the sweep
address cut out as free inputs. These may then take any value in any cycle, so the proof covers more than the
slice can do. It closes by induction with lemmas on the markers in flight in every queue and bank pipeline.
Every proof starts with the core reset asserted, so it covers every state that the slice can reach after a
reset.

On the RTL of release 3.0 the same draw gives the same result, 30 of 30 and 18 of 20 with the same two survivors
(run r21). ``slot_write`` and ``rebuild_pass`` pass on that RTL with their controls failing; ``rebuild_start``
was not run again. None of the drawn mutants falls in the ``STALLS`` logic, and the
faults planted there are given under STALLS checks.
