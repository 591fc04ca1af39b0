// Match stage. The beat at the ingress head is compared against every valid
// bucket key, and the hits of each lane go into a hit matrix registered with
// the beat, corrected for the keys that this stage writes in the same cycle.
// While the beat waits, its own openings are added to the matrix, so it always
// matches the current table without a second compare. Every cycle the k-th new
// key of the beat takes the k-th listed empty bucket that no waiting beat
// refers to, the one after them may evict the victim, and the beat moves to
// the assign stage once every lane has a bucket.
module ser_match #(
    parameter int BUCKETS = 32
) (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   beat_valid,
    output logic                   beat_ready,
    input  logic [7:0]             beat_lane_valid,
    input  logic [127:0]           beat_key,
    input  logic [31:0]            beat_hint,
    input  logic [511:0]           beat_record,
    input  logic                   beat_last,
    input  logic                   beat_window_end,

    input  logic [BUCKETS*16-1:0]  table_key,
    input  logic [BUCKETS-1:0]     table_valid,
    input  logic [8*BUCKETS-1:0]   list_onehot,
    input  logic [3:0]             list_length,
    input  logic                   list_more,
    input  logic [BUCKETS-1:0]     victim_onehot,
    input  logic                   victim_ok,
    input  logic [15:0]            victim_key,
    input  logic [4:0]             victim_count,
    input  logic [4:0]             victim_first_slot,
    output logic [BUCKETS-1:0]     match_hits_q,
    output logic [BUCKETS-1:0]     key_write,
    output logic [BUCKETS*16-1:0]  key_write_data,

    output logic                   match_valid,
    input  logic                   assign_ready,
    output logic [7:0]             match_lane_valid,
    output logic [8*BUCKETS-1:0]   match_bucket_onehot,
    output logic [39:0]            match_bucket,
    output logic [63:0]            match_same,
    output logic [31:0]            match_hint,
    output logic [511:0]           match_record,
    output logic                   match_last,
    output logic                   match_window_end,
    output logic [BUCKETS-1:0]     evict_clear,
    input  logic                   assign_window_hold,

    input  logic                   evict_busy,
    input  logic                   drain_block,
    output logic                   evict_load,
    output logic [4:0]             evict_bucket,
    output logic [15:0]            evict_key,
    output logic [4:0]             evict_count,
    output logic [4:0]             evict_first_slot
);

    localparam int LANES = 8;

    // Beat register
    logic                             m_valid;
    logic [LANES-1:0]                 m_lane_valid;
    logic [15:0]                      m_key [LANES];
    logic [LANES-1:0]                 m_same [LANES];
    logic [BUCKETS-1:0]               m_hit [LANES];
    logic [LANES-1:0]                 m_hit_any;
    logic [LANES-1:0]                 m_first;
    logic [31:0]                      m_hint;
    logic [511:0]                     m_record;
    logic                             m_last;
    logic                             m_window_end;

    // Ingress head
    logic [LANES-1:0]                 head_same [LANES];
    logic [BUCKETS-1:0]               head_hit [LANES];
    logic [LANES-1:0]                 head_key_match [LANES];
    logic [LANES-1:0]                 head_new_hit;
    logic [BUCKETS-1:0]               head_hit_next [LANES];
    logic [LANES-1:0]                 head_hit_any_next;
    logic [LANES-1:0]                 head_first;
    logic [BUCKETS-1:0]               head_table_hits;
    logic [LANES-1:0]                 head_lane_match;
    logic [BUCKETS-1:0]               head_hits;

    // New keys of the beat
    logic [LANES-1:0]                 lane_live;
    logic [LANES-1:0]                 new_first;
    logic [2:0]                       new_rank [LANES];
    logic [3:0]                       new_total;
    logic [BUCKETS-1:0]               beat_hits;
    logic [BUCKETS-1:0]               last_hits;
    logic [BUCKETS-1:0]               last_written;
    logic [BUCKETS-1:0]               referred;

    // Allocation
    logic [BUCKETS-1:0]               entry [8];
    logic [7:0]                       usable;
    logic [2:0]                       usable_rank [8];
    logic [3:0]                       usable_total;
    logic [15:0]                      rank_key [8];
    logic [15:0]                      evict_new_key;
    logic [15:0]                      entry_key [8];
    logic                             evict_allowed;
    logic                             evict_fire;
    logic [BUCKETS-1:0]               rep_onehot [LANES];
    logic [LANES-1:0]                 rep_resolved;
    logic [LANES-1:0]                 lane_target_valid;
    logic [BUCKETS-1:0]               lane_target_onehot [LANES];
    logic                             all_resolved;

    // Ingress head compare
    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            for (int j = 0; j < LANES; j++) begin
                head_same[i][j] = (j > i) & beat_lane_valid[i] & beat_lane_valid[j] & (beat_key[i*16 +: 16] == beat_key[j*16 +: 16]);
            end
        end
        for (int j = 0; j < LANES; j++) begin
            head_first[j] = 1'b1;
            for (int i = 0; i < j; i++) begin
                head_first[j] = head_first[j] & !head_same[i][j];
            end
            for (int b = 0; b < BUCKETS; b++) begin
                head_hit[j][b] = beat_valid & beat_lane_valid[j] & table_valid[b] & (beat_key[j*16 +: 16] == table_key[b*16 +: 16]);
            end
        end
    end

    // Keys written at this edge
    // They are new keys of this stage's beat, so the head lanes are compared
    // with that beat's eight lanes, which depends on registers only, and a
    // match takes the bucket of that lane's new key.
    always_comb begin
        for (int j = 0; j < LANES; j++) begin
            head_new_hit[j] = 1'b0;
            for (int i = 0; i < LANES; i++) begin
                head_key_match[j][i] = beat_valid & beat_lane_valid[j] & m_valid & m_lane_valid[i] & (beat_key[j*16 +: 16] == m_key[i]);
                head_new_hit[j] = head_new_hit[j] | (head_key_match[j][i] & rep_resolved[i]);
            end
            head_hit_next[j] = head_hit[j] & ~key_write;
            for (int i = 0; i < LANES; i++) begin
                head_hit_next[j] = head_hit_next[j] | ({BUCKETS{head_key_match[j][i] & rep_resolved[i]}} & rep_onehot[i]);
            end
            head_hit_any_next[j] = (|(head_hit[j] & ~key_write)) | head_new_hit[j];
        end
    end

    // Buckets that the head beat will hit, as the OR of its rows above, but
    // with the table compare ORed ahead of the write mask and the new keys
    // taken by the lane of this stage's beat that they match.
    always_comb begin
        head_table_hits = '0;
        for (int j = 0; j < LANES; j++) begin
            head_table_hits = head_table_hits | head_hit[j];
        end
        head_hits = head_table_hits & ~key_write;
        for (int i = 0; i < LANES; i++) begin
            head_lane_match[i] = 1'b0;
            for (int j = 0; j < LANES; j++) begin
                head_lane_match[i] = head_lane_match[i] | head_key_match[j][i];
            end
            head_hits = head_hits | ({BUCKETS{head_lane_match[i] & rep_resolved[i]}} & rep_onehot[i]);
        end
    end

    // Beat register
    // A lane without a valid thread loads no hit, so the hit matrix needs no
    // gating by the lane valids.
    assign beat_ready = !m_valid | (match_valid & assign_ready);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m_valid <= 1'b0;
        end else if (beat_ready) begin
            m_valid <= beat_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_ready) begin
            m_lane_valid <= beat_lane_valid;
            for (int j = 0; j < LANES; j++) begin
                m_key[j] <= beat_key[j*16 +: 16];
                m_same[j] <= head_same[j];
            end
            m_first <= head_first;
            m_hint <= beat_hint;
            m_record <= beat_record;
            m_last <= beat_last;
            m_window_end <= beat_window_end;
        end
    end

    // Hit matrix
    // Each lane's hit flag is kept beside its hits, so that the ranks need no
    // wide OR.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m_hit_any <= '0;
            for (int j = 0; j < LANES; j++) begin
                m_hit[j] <= '0;
            end
        end else if (beat_ready) begin
            m_hit_any <= head_hit_any_next;
            for (int j = 0; j < LANES; j++) begin
                m_hit[j] <= head_hit_next[j];
            end
        end else begin
            m_hit_any <= m_hit_any | lane_target_valid;
            for (int j = 0; j < LANES; j++) begin
                m_hit[j] <= m_hit[j] | lane_target_onehot[j];
            end
        end
    end

    // New keys and their ranks
    always_comb begin
        new_total = 4'd0;
        for (int j = 0; j < LANES; j++) begin
            lane_live[j] = m_valid & m_lane_valid[j];
            new_first[j] = lane_live[j] & !m_hit_any[j] & m_first[j];
            new_rank[j] = new_total[2:0];
            new_total = new_total + {3'd0, new_first[j]};
        end
    end

    // Buckets that the beat hits
    // Kept in a register of its own rather than as the OR of the hit matrix,
    // because it starts the allocation cone. While the beat waits, the buckets
    // it adds are exactly the ones written at this edge.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_hits <= '0;
        end else if (beat_ready) begin
            beat_hits <= head_hits;
        end else begin
            beat_hits <= beat_hits | key_write;
        end
    end

    // Buckets referred to
    // The list and the victim come from the last cycle's state, which did not
    // yet count the buckets that this stage's beat of that cycle hit or wrote.
    // Those are left out here, which also covers that beat once it has moved
    // on to the assign stage.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_hits <= '0;
            last_written <= '0;
        end else begin
            last_hits <= beat_hits;
            last_written <= key_write;
        end
    end

    assign match_hits_q = beat_hits;
    assign referred = beat_hits | last_hits | last_written;

    // Listed buckets that no beat refers to
    always_comb begin
        for (int e = 0; e < 8; e++) begin
            entry[e] = list_onehot[e*BUCKETS +: BUCKETS];
            usable[e] = (4'(e) < list_length) & !(|(entry[e] & referred));
        end
        usable_total = 4'd0;
        for (int e = 0; e < 8; e++) begin
            usable_rank[e] = usable_total[2:0];
            usable_total = usable_total + {3'd0, usable[e]};
        end
    end

    // New keys by rank
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            rank_key[k] = 16'd0;
            for (int j = 0; j < LANES; j++) begin
                rank_key[k] = rank_key[k] | ({16{new_first[j] & (new_rank[j] == 3'(k))}} & m_key[j]);
            end
        end
        evict_new_key = 16'd0;
        for (int j = 0; j < LANES; j++) begin
            evict_new_key = evict_new_key | ({16{new_first[j] & ({1'b0, new_rank[j]} == usable_total)}} & m_key[j]);
        end
    end

    // Opening and eviction
    // The victim was chosen before a newly arrived beat's hits were known, so
    // a beat that refers to it waits for the next victim. A beat that finds
    // too few usable entries in a list that did not hold every empty bucket
    // waits for the next list rather than evict.
    assign evict_allowed = victim_ok & !list_more & !(|(victim_onehot & referred)) & !evict_busy & !drain_block & !assign_window_hold;
    assign evict_fire = m_valid & (new_total > usable_total) & evict_allowed;
    assign all_resolved = (new_total <= usable_total) | ((new_total == usable_total + 4'd1) & evict_allowed);

    // Entry e can only be bucket e or a higher one, which trims the write
    // data selection of the low buckets.
    always_comb begin
        for (int e = 0; e < 8; e++) begin
            entry_key[e] = rank_key[usable_rank[e]];
        end
        for (int b = 0; b < BUCKETS; b++) begin
            key_write[b] = evict_fire & victim_onehot[b];
            key_write_data[b*16 +: 16] = {16{victim_onehot[b]}} & evict_new_key;
            for (int e = 0; e < 8; e++) begin
                if (e <= b) begin
                    key_write[b] = key_write[b] | (m_valid & entry[e][b] & usable[e] & ({1'b0, usable_rank[e]} < new_total));
                    key_write_data[b*16 +: 16] = key_write_data[b*16 +: 16] | ({16{entry[e][b]}} & entry_key[e]);
                end
            end
        end
    end

    // Bucket of each new key
    // Kept one-hot, as the list and the victim are, so that the hit matrix
    // takes it without a decoder behind a bucket number.
    always_comb begin
        for (int j = 0; j < LANES; j++) begin
            rep_onehot[j] = {BUCKETS{{1'b0, new_rank[j]} == usable_total}} & victim_onehot;
            for (int e = 0; e < 8; e++) begin
                for (int b = e; b < BUCKETS; b++) begin
                    rep_onehot[j][b] = rep_onehot[j][b] | (usable[e] & (usable_rank[e] == new_rank[j]) & entry[e][b]);
                end
            end
            rep_resolved[j] = new_first[j] & (({1'b0, new_rank[j]} < usable_total) | (({1'b0, new_rank[j]} == usable_total) & evict_allowed));
        end
    end

    // A lane that repeats an earlier new key follows its representative.
    always_comb begin
        for (int j = 0; j < LANES; j++) begin
            lane_target_valid[j] = rep_resolved[j];
            lane_target_onehot[j] = {BUCKETS{rep_resolved[j]}} & rep_onehot[j];
            for (int i = 0; i < j; i++) begin
                lane_target_valid[j] = lane_target_valid[j] | (m_same[i][j] & rep_resolved[i]);
                lane_target_onehot[j] = lane_target_onehot[j] | ({BUCKETS{m_same[i][j] & rep_resolved[i]}} & rep_onehot[i]);
            end
        end
    end

    assign match_valid = m_valid & all_resolved;

    assign evict_load = evict_fire;
    assign evict_clear = evict_fire ? victim_onehot : '0;
    assign evict_key = victim_key;
    assign evict_count = victim_count;
    assign evict_first_slot = victim_first_slot;

    always_comb begin
        evict_bucket = 5'd0;
        for (int b = 0; b < BUCKETS; b++) begin
            evict_bucket = evict_bucket | ({5{victim_onehot[b]}} & 5'(b));
        end
    end

    // Beat to the assign stage
    // The bucket number is encoded from the one-hot bucket. The assign stage
    // takes a beat only once every lane is resolved, so an unresolved lane's
    // number is never used.
    always_comb begin
        for (int j = 0; j < LANES; j++) begin
            match_bucket_onehot[j*BUCKETS +: BUCKETS] = m_hit[j] | lane_target_onehot[j];
            match_bucket[j*5 +: 5] = 5'd0;
            for (int b = 0; b < BUCKETS; b++) begin
                match_bucket[j*5 +: 5] = match_bucket[j*5 +: 5] | ({5{match_bucket_onehot[j*BUCKETS + b]}} & 5'(b));
            end
            match_same[j*8 +: 8] = m_same[j];
        end
    end

    assign match_lane_valid = m_lane_valid;
    assign match_hint = m_hint;
    assign match_record = m_record;
    assign match_last = m_last;
    assign match_window_end = m_window_end;

    // assertions
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(|(key_write & referred)));
            assert (beat_hits == (m_hit[0] | m_hit[1] | m_hit[2] | m_hit[3] | m_hit[4] | m_hit[5] | m_hit[6] | m_hit[7]));
            for (int j = 0; j < LANES; j++) begin
                assert (lane_live[j] | (m_hit[j] == '0));
                assert ((m_hit[j] & (m_hit[j] - 1'b1)) == '0);
                assert (!lane_target_valid[j] | ((lane_target_onehot[j] != '0) & ((lane_target_onehot[j] & (lane_target_onehot[j] - 1'b1)) == '0)));
                assert (!lane_target_valid[j] | !m_hit_any[j]);
                assert (m_hit_any[j] == (m_hit[j] != '0));
                for (int b = 0; b < BUCKETS; b++) begin
                    assert (!(lane_live[j] & m_hit[j][b]) | (table_valid[b] & (table_key[b*16 +: 16] == m_key[j])));
                    assert (!(lane_live[j] & !m_hit_any[j] & table_valid[b] & (table_key[b*16 +: 16] == m_key[j])));
                end
            end
        end
    end

endmodule
