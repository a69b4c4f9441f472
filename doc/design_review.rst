Design review
=============

The plan was reviewed twice by reading, against the statement of work, before and during the first RTL. Each
row gives the failing case that the reading found, its severity, the fix now in the specification and the RTL
(or the reason for none), and the test or run that covers it. Bench runs are named by their plusargs
(``test=review`` and so on, in ``design.json``). Every bench run passed in the sign-off run r13 on the RTL, and
on the synthesized and final netlists from three random starts and an all-ones start.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - k = 2, bucket width 4. A and B score 200 (bucket 50), C scores 199 (bucket 49), next bound 3. A
       threshold that steps up one bucket a cycle is near 2 at the check, so the query ends and C's last
       posting (+2, the best score) is dropped.
     - serious
     - Cumulative counts per bucket; t recomputed from them every cycle; the check waits for the header's
       markers, so every earlier posting has reached the counts.
     - ``test=review`` case R1; ``test=random`` trailer postings and final t against the model
   * - R2
     - k = 1, bucket width 4. A and B at 44 (bucket 11), the check ends the query at t = 11, a posting in
       flight lifts A to 64 and t to 16, and B (final 84) is lost without a flag.
     - serious
     - t is latched at the decision; admission, the drain's cut and the trailer use the latched value.
     - ``test=review`` case R2
   * - R3
     - Query N ends with shift 3 and final t 20; query N+1 latches shift 4 while N drains, so N's score 200
       maps to bucket 12 and is not sent, and N's trailer shows N+1's t.
     - serious
     - Shift, final t, tag, reason, postings count, per-bucket counts and first words are frozen into a drain
       context kept with the list.
     - ``test=review`` case R3 (shift changed between back-to-back queries)
   * - R4
     - k = 128, bucket width 4. 600 documents tie at bucket 50 = t and fill the list; a later posting makes
       one of the dropped documents the best, and it is refused.
     - serious
     - A candidate at exactly t is admitted only while more than 128 entries are free; the reserve serves
       candidates above t. A later loss at or above the final t starts a rebuild (second reading, case 1).
     - ``test=review`` case R4
   * - R5
     - A full list with entries in 24 buckets took 24 passes of 64 reads, so a following query of 2,048
       postings waited about 1,000 cycles and the stream ran at 1.3 postings a cycle.
     - serious
     - Per-bucket entry counts and first words; each pass starts at its bucket's first word and stops when its
       count is sent. Worst case stated in the specification (Drain).
     - ``test=workload`` figure ``postings_per_kcycle_queries`` (3,906 in r13); ``test=review`` case R5 (drain
       bound)
   * - R6
     - ``rst_n`` falls 0.4 ns before an edge with a beat being transferred; the beat counts as sent but the
       input register clears, and flops whose reset arrives in the setup window clear a cycle apart.
     - serious
     - Each reset port is sampled by ``reset_sync`` in its own domain; the registered reset forces the ready
       and valid outputs low and holds clock gates open.
     - ``test=resets`` (each reset alone in mid-traffic, access in the first cycle after its end); four-state
       simulation of the RTL and of ``9_final.v`` (r13)
   * - R7
     - A core reset of 13 cycles lands just after the bridge raises a write request; the core sees it as new
       after its reset and performs the write, while the APB side ends the access with ``apb_pslverr``.
     - medium
     - The bridge watches the core's synchronised reset for the whole wait and ends the access; minimum core
       reset of 64 cycles (second reading, case 4); the core ignores a request found raised after its reset.
     - ``test=review`` case R7 and ``test=resets`` (64-cycle reset in each cycle of the handshake)
   * - R8
     - A core reset after the first beat of tag 1; the rerun query gets tag 1 again and its first update goes
       to the same word; the unreset previous-address register matches and the old word is forwarded.
     - medium
     - Forwarding is qualified by a valid bit that is reset, cleared in idle slots and cleared by the sweep.
     - ``test=review`` case R8; the gate-level runs of r13 from random and all-ones starts
   * - R9
     - With 9 banks the two phases hold 5 and 4 banks while the histogram takes 4 moves a cycle, and nine
       macros cannot form mirrored pairs.
     - minor
     - Trial synthesis chooses between 8 and 10 banks.
     - run r01: eight banks, 59,250 cells

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - k = 128, shift 4. 512 documents in bucket 6 take 384 entries; 128 of them move to bucket 11 and use the
       reserve; the same 128 then move to bucket 16 and are lost. The final t is 16 and the query returns only a
       trailer, instead of 128 documents at 270.
     - serious
     - A loss at or above the final t rebuilds the list from the accumulators (two passes: above t, then ties at
       t while entries are free).
     - ``test=review`` case 2-1
   * - 2
     - k = 10, shift 6. 400 documents in bucket 1 (t = 1), 16 refused as ties; ten listed documents move to 90,
       still bucket 1, and are refused. Listed documents show old scores, 16 are missing, and no flag is set.
     - serious
     - A refused tie counts as a loss and starts the rebuild; ``overflow`` is set only if a document at or above
       the final t still does not fit.
     - ``test=review`` case 2-2
   * - 3
     - The SRAM clock pins were planned 50 ps later than the registers. With 50 ps of macro hold and 8 ps of
       uncertainty, a late macro clock needs input data held until 108 ps instead of 58, on about 1,600 inputs.
     - serious
     - The macros are hung on the register tree about 50 ps earlier than the registers around them, sized at
       the fast corner; the lead is budgeted in the address and write-data setup paths.
     - ``flow/cts.tcl``. Lead at FF of 44.5 to 54.0 ps after the tree (run r04) and of 37.3 to 65.6 ps on the
       final layout (run r10). Hold at FF with extracted parasitics is met at every macro pin in the sign-off
       runs r09 (+2.9 ps at the worst endpoint of the block), r10, whose one miss is ``scan_in[9]`` into a
       flop, and r13 (+7.0 ps at the worst endpoint of the block)
   * - 4
     - A core reset of 32 cycles is 29.98 ns, less than three ``apb_clk`` periods. The core leaves reset while
       its request synchroniser still shows a request that the APB side is about to end with an error, and the
       core performs the failed write.
     - medium
     - Minimum core reset of 64 cycles, derived in the specification (Clocks, modes and resets), and the core
       ignores a request found raised when its reset ends until it has seen it fall.
     - ``test=review`` case 2-4; ``test=resets``

Metal-only ECO 2
----------------

The plan for ECO 2 (release 2.1, ``STALLS`` saturating and ``STATUS`` bit 4) was read against release 2.0's
final database and its spare list before the patch was written. Figures are from the development build r20 and
the clean builds of release 2.1 (``runs/index.rst``). The ``eco2-*`` checks named below run at commit
``148323f``, which builds the ECO 2 level; release 3.0 holds the change in ``rtl/``, and its saturation
testbench, planted faults and proof run on the main design (``make saturation``, ``make saturation-faults``,
``make saturation-proof``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A patch found by synthesizing the new RTL again and comparing it with release 2.0 maps the whole counter
       and its read leg again (ECO 1 took 442 cells for one counter), in XOR, XNOR and MUX cells that the spares
       do not hold, so cells would have to be added.
     - serious
     - The patch is written on release 2.0's final netlist (``eco/eco2_patch.txt``): it keeps the incrementer,
       gates the event flop's functional loads, builds the compare and the flag from spares and joins the flag
       into read data bit 4 behind the ``STATUS`` decode.
     - Sign-off's ``equiv`` and ``frozen`` at ``saat_slice_eco2`` with cells added, removed, resized and moved
       at 0; the patch's own equivalence check against the patched RTL's synthesis (``make eco2-patch``), seen
       to fail on a compare that reads the wrong bit (``make eco2-patch-bad``)
   * - E2
     - In the netlists the counter is 32 scan flops with only an inverted output, so a deposit on the RTL
       register does not exist and a force on an output net is lost at the next edge. The saturation checks
       would then never reach the top.
     - serious
     - A testbench of its own (``tests/eco2/`` at ``148323f``, now ``tests/saturation/``) loads the counter: a
       deposit in RTL runs, and in netlist runs a force of each counter flop's D pin for one edge with scan
       enable low, names from the netlist and polarity from the outputs at a count of 0. It fails unless it reads
       the loaded value back.
     - ``make eco2-saturation`` on the RTL, ``1_synth.v`` and ``9_final.v``; the planted fault with the load
       skipped (``make eco2-faults``)
   * - E3
     - The groups beside the bridge hold one NAND3 and one NOR3 each, so a 32-bit compare takes about 30
       two-input gates, and a compare in series with the 32-bit incrementer misses the 937 ps cycle at SS.
     - serious
     - ``stalls_full`` is a register of its own, so the compare feeds only its input. The patch was sized
       against the placed spare list (36 gates and one flop in four groups). Gating the increment put two
       spare gates ahead of a ripple carry that had 81.5 ps of slack, so the carry into bit 25 is taken past
       the ripple from the carry into bit 12 by two more spares, and the old gate is left dead in place.
     - The patch's placement-parasitic timing before routing (``reports/eco2_placed_timing.txt``) and sign-off's
       setup at SS at ``saat_slice_eco2``
   * - E4
     - Cutting every tie of a spare that the patch uses leaves the flop's scan enable and scan input, and the
       unused inputs of a gate used with fewer inputs, floating.
     - medium
     - Only the ties of pins that the patch joins are cut. Unused gate inputs stay on the group's tie-high net,
       and the flop's SE and SI stay on its tie-low net. The recipe check reads the Liberty function with the
       unjoined inputs at their tie values.
     - ``make eco2-spare-check`` and its fault case with an opened input (``make eco2-spare-check-bad``);
       sign-off's ``structure`` at ``saat_slice_eco2``
   * - E5
     - The scan check's ``spare_flops`` line requires every spare flop to be tied and unloaded, so it fails on
       the flop that holds ``stalls_full``.
     - medium
     - The patch writes the list of spares that it uses. The spare check holds the database to the placed list
       less those cells, and the scan check judges the used flop as a functional flop on no chain and lists its
       fault sites and the cells seen only through it as not scan-tested.
     - ``make eco2-scan-check`` and ``make eco2-scan-check-bad`` (an unused spare flop loaded)
