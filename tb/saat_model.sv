// Slice reference model

package saat_model;

  // Sizes
  localparam int Docs          = 16384;
  localparam int Buckets       = 64;
  localparam int ListEntries   = 512;
  localparam int ReserveEntries = 128;
  localparam int MaxScore      = 32767;
  localparam int MaxK          = 128;

  // A header is decided before the next beat arrives when that beat comes this many cycles
  // after the header and after the last earlier posting could reach its bank
  localparam int ExactGap      = 20;

  // Postings that may reach the counts between the snapshot of t and that of n
  localparam int SnapshotSlack = 8;

  // Beat as taken at the posting port
  typedef struct {
    bit        header;
    bit        last;
    bit [3:0]  keep;
    bit [63:0] data;
    longint    cycle;
    longint    offer_cycle;
    longint    offers;
  } beat_t;

  // Build beat contents
  function automatic bit [63:0] header_word(bit first, int k, int budget, int bound);
    bit [63:0] word = '0;
    word[63]    = first;
    word[55:48] = k[7:0];
    word[47:24] = budget[23:0];
    word[14:0]  = bound[14:0];
    return word;
  endfunction

  function automatic bit [63:0] posting_word(int impact, int id0, int id1, int id2, int id3);
    bit [63:0] word = '0;
    word[63:56] = impact[7:0];
    word[55:42] = id3[13:0];
    word[41:28] = id2[13:0];
    word[27:14] = id1[13:0];
    word[13:0]  = id0[13:0];
    return word;
  endfunction

  // Document ID from bank, word and lane
  function automatic int doc_id(int bank, int word, int lane);
    return bank + 8 * (word * 8 + lane);
  endfunction

  function automatic int bucket_of(int score, int shift);
    int bucket = score >> shift;
    return (bucket > 63) ? 63 : bucket;
  endfunction

  // Termination test of the specification for one snapshot
  function automatic bit bound_ends(int t, bit [63:0] occupied, int bound, int shift);
    int     below = -1;
    longint reach;
    if (t < 1) return 0;
    for (int b = t - 1; b >= 0; b--) begin
      if (occupied[b]) begin
        below = b;
        break;
      end
    end
    if (below < 0) reach = bound;
    else reach = ((longint'(below) + 1) << shift) - 1 + bound;
    return reach < (longint'(t) << shift);
  endfunction

  // Random numbers (splitmix64), independent of the simulator's generator
  class saat_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h5AA7_0001_2545_F491;
    endfunction

    function bit [63:0] next64();
      bit [63:0] z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next64() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // STALLS counter
  // The register holds the stalled edges since its base, which is the running total at the
  // last clear or core reset. A read that the bridge captures at edge P returns
  // total[P-2] - base, because the event flop and the counter each take one edge, and a clear
  // acting at edge C leaves the base at total[C-1]. Where the testbench cannot tell the edge
  // of an access, it gives a range of edges, and the base becomes a range. The count holds at
  // StallsTop, and STATUS bit 4 reads 1 exactly while it is there.
  localparam longint StallsTop = 64'hFFFF_FFFF;

  class stall_counter;
    longint total[$];
    longint edge_ps[$];
    longint base_low;
    longint base_high;
    longint reset_edge;
    bit     clearing;

    function new();
      total.push_back(0);
      edge_ps.push_back(0);
      base_low = 0;
      base_high = 0;
      reset_edge = 0;
      clearing = 0;
    endfunction

    function longint last_edge();
      return longint'(total.size()) - 1;
    endfunction

    function longint stalled_cycles();
      return total[total.size() - 1];
    endfunction

    // Advance one clk edge with the port as sampled at that edge
    function void step(longint now_ps, bit in_reset, bit valid, bit ready);
      total.push_back(total[total.size() - 1] + longint'(!in_reset && valid && !ready));
      edge_ps.push_back(now_ps);
      if (in_reset) begin
        base_low = stalled_cycles();
        base_high = base_low;
        reset_edge = last_edge();
      end
    endfunction

    // First edge later than a time, one past the last edge if none is yet
    function longint edge_after(longint at_ps);
      longint n = last_edge() + 1;
      while (n > 1 && edge_ps[n - 1] > at_ps) n--;
      return n;
    endfunction

    function bit edge_on(longint at_ps);
      longint n = edge_after(at_ps) - 1;
      return n > 0 && edge_ps[n] == at_ps;
    endfunction

    // Range of a read captured at an edge from first to last, for a base from low to high
    function void read_range(longint first, longint last, longint low_base, longint high_base,
                             output longint low, output longint high);
      low = total[first - 2] - high_base;
      if (low < 0) low = 0;
      if (low > StallsTop) low = StallsTop;
      high = total[last - 2] - low_base;
      if (high > StallsTop) high = StallsTop;
    endfunction

    // Range of STATUS bit 4 for a count range
    function void full_range(longint low, longint high, output bit full_low, output bit full_high);
      full_low = low == StallsTop;
      full_high = high == StallsTop;
    endfunction

    // Open the base at the start of a clear
    function void clear_start();
      clearing = 1;
    endfunction

    // Move the base to a clear that acted at an edge from first to last
    // A core reset after the earliest of these edges may have come after the clear.
    function void cleared(longint first, longint last);
      clearing = 0;
      if (reset_edge >= last) return;
      if (reset_edge >= first) begin
        if (total[first - 1] < base_low) base_low = total[first - 1];
        if (total[last - 1] > base_high) base_high = total[last - 1];
        return;
      end
      base_low = total[first - 1];
      base_high = total[last - 1];
    endfunction

    // Close a clear that may or may not have acted by the given edge
    function void clear_unknown(longint last);
      clearing = 0;
      if (total[last - 1] > base_high) base_high = total[last - 1];
    endfunction

    // Take the base from a read during which the total stood still
    function void settle(longint base);
      base_low = base;
      base_high = base;
    endfunction

    // Take the base from a count placed in the register at an edge
    function void loaded(longint at_edge, longint count);
      base_low = total[at_edge - 1] - count;
      base_high = base_low;
    endfunction
  endclass

  // One query as seen at the ports
  class saat_query;
    int        index;
    int        tag;
    int        shift;
    beat_t     beats[$];
    bit        closed;
    bit        trailed;
    bit        checked;
    longint    open_cycle;
    longint    close_cycle;
    longint    trailer_cycle;
    longint    first_result_cycle;
    bit        ready_high_through;
    bit [63:0] candidates[$];
    bit [63:0] trailer;

    // Outcome of the check
    string     errors[$];
    int        k;
    int        lanes;
    int        reason;
    int        postings;
    int        final_t;
    int        count;
    bit        rebuilt;
    bit        overflow;
    int        lost;
    int        drop_min;
    int        drop_max;
    int        eligible;
    int        missing;
    int        exact_checks;
    string     expected;

    function void error(string text);
      errors.push_back($sformatf("query %0d (tag %0d): %s", index, tag, text));
    endfunction
  endclass

  // Bucket of the k-th best document, 0 while fewer than k have a score
  function automatic int kth_bucket(ref int population[64], input int k);
    int total = 0;
    for (int b = 63; b >= 0; b--) begin
      total += population[b];
      if (total >= k) return b;
    end
    return 0;
  endfunction

  function automatic bit [63:0] occupancy(ref int population[64]);
    bit [63:0] occupied = '0;
    for (int b = 0; b < 64; b++) occupied[b] = (population[b] != 0);
    return occupied;
  endfunction

  // Check the results of one query against its beats
  function automatic void check_query(saat_query q);
    int        budget;
    int        last_index;
    int        total;
    int        base_postings;
    int        end_beat;
    bit        allow_stream;
    bit        allow_budget;
    int        lane_doc[$];
    int        lane_impact[$];
    int        lane_beat[$];
    int        header_position[$];
    int        header_bound[$];
    int        header_beat[$];
    bit        header_exact[$];
    int        score[];
    int        population[64];
    int        t_at[];
    bit [63:0] occupied_at[];
    int        first_lane[longint];
    longint    bank_free[8];
    int        forced;
    int        forced_limit;
    bit        matched;
    int        end_low;
    int        end_high;
    int        used_postings;
    int        nonzero_updates;
    int        previous_bucket;
    int        best_sent[int];
    int        times_sent[int];
    bit [63:0] tr;

    // Trailer fields
    tr = q.trailer;
    q.reason   = int'(tr[41:40]);
    q.postings = int'(tr[23:0]);
    q.final_t  = int'(tr[29:24]);
    q.count    = int'(tr[39:30]);
    q.rebuilt  = tr[49];
    q.overflow = tr[42];
    q.lost     = int'(tr[48:43]);

    // First header
    q.k = int'(q.beats[0].data[55:48]);
    if (q.k == 0) q.k = 1;
    if (q.k > MaxK) q.k = MaxK;
    budget = int'(q.beats[0].data[47:24]);
    last_index = q.beats.size() - 1;

    // Lanes and segment headers. Each bank takes one update every two cycles, so a
    // queue backlog delays the check of a header beyond the header's own cycle.
    foreach (bank_free[b]) bank_free[b] = 0;
    for (int j = 1; j <= last_index; j++) begin
      if (q.beats[j].header) begin
        longint settled = q.beats[j].cycle;
        foreach (bank_free[b]) if (bank_free[b] > settled) settled = bank_free[b];
        header_position.push_back(lane_doc.size());
        header_bound.push_back(int'(q.beats[j].data[14:0]));
        header_beat.push_back(j);
        header_exact.push_back(j < last_index && (q.beats[j + 1].cycle - settled) >= ExactGap);
      end else begin
        for (int i = 0; i < 4; i++) begin
          if (q.beats[j].keep[i]) begin
            int doc = int'(q.beats[j].data[14 * i +: 14]);
            longint start = q.beats[j].cycle + 2;
            if (bank_free[doc % 8] > start) start = bank_free[doc % 8];
            bank_free[doc % 8] = start + 2;
            lane_doc.push_back(doc);
            lane_impact.push_back(int'(q.beats[j].data[63:56]));
            lane_beat.push_back(j);
          end
        end
      end
    end
    total = lane_doc.size();
    q.lanes = total;

    // End by stream or budget
    if (budget != 0 && total >= budget) begin
      base_postings = budget;
      end_beat = lane_beat[budget - 1];
      allow_budget = 1;
      allow_stream = (end_beat == last_index) && (budget == total);
    end else begin
      base_postings = total;
      end_beat = last_index;
      allow_budget = 0;
      allow_stream = 1;
    end

    // Replay every posting that can be scored
    score = new[Docs];
    foreach (population[b]) population[b] = 0;
    t_at = new[base_postings + 1];
    occupied_at = new[base_postings + 1];
    t_at[0] = 0;
    occupied_at[0] = '0;
    for (int p = 0; p < base_postings; p++) begin
      int doc = lane_doc[p];
      int old_score = score[doc];
      int new_score = old_score + lane_impact[p];
      if (new_score > MaxScore) new_score = MaxScore;
      if (old_score != 0) population[bucket_of(old_score, q.shift)]--;
      if (new_score != 0) begin
        longint key = longint'(doc) * 32768 + new_score;
        population[bucket_of(new_score, q.shift)]++;
        if (!first_lane.exists(key)) first_lane[key] = p;
      end
      score[doc] = new_score;
      t_at[p + 1] = kth_bucket(population, q.k);
      occupied_at[p + 1] = occupancy(population);
    end

    // Find the first header whose check must end the query
    forced = -1;
    forced_limit = base_postings;
    for (int h = 0; h < header_position.size(); h++) begin
      int position = header_position[h];
      bit all_end = 1;
      if (header_beat[h] > end_beat) break;
      if (header_exact[h]) begin
        q.exact_checks++;
        if (bound_ends(t_at[position], occupied_at[position], header_bound[h], q.shift)) begin
          forced = h;
          forced_limit = position;
          break;
        end
        continue;
      end
      for (int p1 = position; p1 <= base_postings && all_end; p1++) begin
        for (int p2 = p1; p2 <= base_postings && p2 <= p1 + SnapshotSlack; p2++) begin
          if (!bound_ends(t_at[p1], occupied_at[p2], header_bound[h], q.shift)) begin
            all_end = 0;
            break;
          end
        end
      end
      if (all_end) begin
        forced = h;
        break;
      end
    end

    // Match the trailer against every allowed end
    matched = 0;
    end_low = 0;
    end_high = 0;
    for (int h = 0; h < header_position.size() && !matched; h++) begin
      int position = header_position[h];
      if (header_beat[h] > end_beat) break;
      if (forced >= 0 && h > forced) break;
      if (q.reason != 2) break;
      if (header_exact[h]) begin
        if (h == forced && q.postings == position && q.final_t == t_at[position]) begin
          matched = 1;
          end_low = header_beat[h];
          end_high = header_beat[h];
        end
        continue;
      end
      if (q.postings < position || q.postings > forced_limit) continue;
      for (int p1 = position; p1 <= q.postings && !matched; p1++) begin
        if (t_at[p1] != q.final_t) continue;
        for (int p2 = p1; p2 <= q.postings && p2 <= p1 + SnapshotSlack; p2++) begin
          if (bound_ends(q.final_t, occupied_at[p2], header_bound[h], q.shift)) begin
            matched = 1;
            break;
          end
        end
      end
      if (matched) begin
        end_low = header_beat[h];
        if (q.postings > 0 && lane_beat[q.postings - 1] > end_low) end_low = lane_beat[q.postings - 1];
        end_high = (q.postings < base_postings) ? lane_beat[q.postings] - 1 : end_beat;
      end
    end
    if (!matched && forced < 0) begin
      if (((q.reason == 0 && allow_stream) || (q.reason == 1 && allow_budget))
          && q.postings == base_postings && q.final_t == t_at[base_postings]) begin
        matched = 1;
        end_low = end_beat;
        end_high = end_beat;
      end
    end

    // Describe the expected end
    if (forced >= 0 && header_exact[forced])
      q.expected = $sformatf("reason 2 postings %0d final_t %0d (header at beat %0d)",
                             header_position[forced], t_at[header_position[forced]], header_beat[forced]);
    else if (forced >= 0)
      q.expected = $sformatf("reason 2 from a header at or before beat %0d", header_beat[forced]);
    else begin
      string reasons = "0";
      if (allow_budget) reasons = allow_stream ? "0 or 1" : "1";
      q.expected = $sformatf("reason %s postings %0d final_t %0d, or reason 2 from a check", reasons,
                             base_postings, t_at[base_postings]);
    end
    if (!matched)
      q.error($sformatf("end not allowed: seen reason %0d postings %0d final_t %0d, expected %s",
                        q.reason, q.postings, q.final_t, q.expected));
    if (matched) begin
      q.drop_min = last_index - end_high;
      q.drop_max = last_index - end_low;
    end else begin
      q.drop_min = 0;
      q.drop_max = last_index;
    end

    // Final scores after the postings the trailer reports
    used_postings = (q.postings <= base_postings) ? q.postings : base_postings;
    score = new[Docs];
    nonzero_updates = 0;
    for (int p = 0; p < used_postings; p++) begin
      int new_score = score[lane_doc[p]] + lane_impact[p];
      if (new_score > MaxScore) new_score = MaxScore;
      if (new_score != 0) nonzero_updates++;
      score[lane_doc[p]] = new_score;
    end

    // Trailer fields
    if (int'(tr[63:56]) != q.tag) q.error($sformatf("trailer tag %0d", int'(tr[63:56])));
    if (tr[55:50] != 0) q.error($sformatf("trailer reserved bits 55:50 = 0x%0h", tr[55:50]));
    if (q.reason == 3) q.error("trailer reason 3");
    if (q.count != q.candidates.size())
      q.error($sformatf("trailer count %0d, %0d candidate beats sent", q.count, q.candidates.size()));
    if (q.candidates.size() > ListEntries)
      q.error($sformatf("%0d candidate beats sent, more than the list holds", q.candidates.size()));

    // Candidate beats
    previous_bucket = 63;
    foreach (q.candidates[i]) begin
      bit [63:0] c = q.candidates[i];
      int c_bucket = int'(c[37:32]);
      int c_score = int'(c[30:16]);
      int c_id = int'(c[13:0]);
      longint key = longint'(c_id) * 32768 + c_score;
      if (c[63:48] != 0 || c[39:38] != 0 || c[31] != 0 || c[15:14] != 0)
        q.error($sformatf("candidate %0d has reserved bits set: 0x%016h", i, c));
      if (int'(c[47:40]) != q.tag)
        q.error($sformatf("candidate %0d tag %0d", i, int'(c[47:40])));
      if (c_score == 0)
        q.error($sformatf("candidate %0d (doc %0d) has score 0", i, c_id));
      if (c_bucket != bucket_of(c_score, q.shift))
        q.error($sformatf("candidate %0d (doc %0d score %0d) bucket %0d, expected %0d with shift %0d",
                          i, c_id, c_score, c_bucket, bucket_of(c_score, q.shift), q.shift));
      if (c_bucket > previous_bucket)
        q.error($sformatf("candidate %0d bucket %0d after bucket %0d", i, c_bucket, previous_bucket));
      previous_bucket = c_bucket;
      if (c_bucket < q.final_t)
        q.error($sformatf("candidate %0d (doc %0d) bucket %0d below final_t %0d", i, c_id, c_bucket, q.final_t));
      if (!first_lane.exists(key) || first_lane[key] >= used_postings)
        q.error($sformatf("candidate %0d: doc %0d never had score %0d in the scored postings", i, c_id, c_score));
      if (!best_sent.exists(c_id) || best_sent[c_id] < c_score) best_sent[c_id] = c_score;
      if (times_sent.exists(c_id)) times_sent[c_id]++;
      else times_sent[c_id] = 1;
    end

    // Every document at or above final_t
    q.eligible = 0;
    q.missing = 0;
    for (int doc = 0; doc < Docs; doc++) begin
      int final_bucket;
      if (score[doc] == 0) continue;
      final_bucket = bucket_of(score[doc], q.shift);
      if (final_bucket < q.final_t) continue;
      q.eligible++;
      if (!best_sent.exists(doc)) begin
        q.missing++;
        if (!(q.overflow && final_bucket == q.final_t))
          q.error($sformatf("doc %0d (final score %0d, bucket %0d) missing", doc, score[doc], final_bucket));
      end else begin
        if (best_sent[doc] != score[doc])
          q.error($sformatf("doc %0d: highest score sent %0d, final score %0d", doc, best_sent[doc], score[doc]));
        if (q.rebuilt && times_sent[doc] != 1)
          q.error($sformatf("doc %0d sent %0d times after a rebuild", doc, times_sent[doc]));
      end
    end

    // Overflow, lost and rebuilt
    if (q.overflow != (q.missing > 0))
      q.error($sformatf("overflow %0d with %0d documents missing", q.overflow, q.missing));
    if (q.overflow && !q.rebuilt) q.error("overflow without a rebuild");
    if (q.overflow && q.lost != q.final_t) q.error($sformatf("lost %0d, final_t %0d", q.lost, q.final_t));
    if (!q.overflow && q.lost != 0) q.error($sformatf("lost %0d without overflow", q.lost));
    if (q.rebuilt && q.overflow && q.count != ListEntries)
      q.error($sformatf("rebuilt list with overflow holds %0d entries", q.count));
    if (q.rebuilt && !q.overflow && q.count != q.eligible)
      q.error($sformatf("rebuilt list sent %0d entries for %0d documents", q.count, q.eligible));
    if (q.rebuilt && nonzero_updates <= ListEntries - ReserveEntries)
      q.error($sformatf("rebuild after only %0d updates, which always fit", nonzero_updates));
  endfunction

endpackage
