// Bucket table. It holds the bucket keys, each bucket's key register behind
// its own clock gate after a registered write, and prepares the empty list
// and the eviction victim from the registered state of one cycle for use in
// the next. Both leave out the buckets of the beats held by the assign stage,
// and the victim also those that the match stage hit in the previous cycle.
// The match stage skips the listed buckets that its beat hits and retries
// when it hits the victim, so that no key compare feeds the prefix count or
// the search for the largest count.
module ser_bucket_table #(
    parameter int BUCKETS = 32
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic [5:0]             bucket_limit,

    input  logic [BUCKETS-1:0]     key_write,
    input  logic [BUCKETS*16-1:0]  key_write_data,
    input  logic [BUCKETS-1:0]     match_hits_q,
    input  logic [BUCKETS-1:0]     assign_refs,
    input  logic [BUCKETS*5-1:0]   bucket_wptr,
    input  logic [BUCKETS*5-1:0]   bucket_count,
    input  logic [BUCKETS*6-1:0]   bucket_unread,

    output logic [BUCKETS*16-1:0]  table_key,
    output logic [BUCKETS-1:0]     table_valid,
    output logic [8*BUCKETS-1:0]   list_onehot,
    output logic [3:0]             list_length,
    output logic                   list_more,
    output logic [BUCKETS-1:0]     victim_onehot,
    output logic                   victim_ok,
    output logic [15:0]            victim_key,
    output logic [4:0]             victim_count,
    output logic [4:0]             victim_first_slot
);

    logic [BUCKETS-1:0]         key_clock;
    logic [BUCKETS-1:0]         valid_q;
    logic [BUCKETS-1:0]         listed_q;
    logic [2:0]                 position_q [BUCKETS];
    logic [3:0]                 length_q;
    logic                       more_q;
    logic [BUCKETS-1:0]         largest_q;

    logic [4:0]                 count [BUCKETS];
    logic [BUCKETS-1:0]         free;
    logic [BUCKETS-1:0]         empty;
    logic [BUCKETS-1:0]         eligible;
    logic [3:0]                 inclusive [BUCKETS];
    logic [32:1]                reached;
    logic [4:0]                 largest;
    logic [BUCKETS-1:0]         largest_set;

    // Keys
    // A key write is registered before it reaches the key register, because
    // the write decision comes late from the match stage and a clock gate
    // needs its enable well ahead of the edge. The registered write is
    // passed through to the table's outputs, so every reader sees the new
    // key in the cycle after the write as before.
    for (genvar b = 0; b < BUCKETS; b++) begin : g_key
        logic        write_q;
        logic [15:0] write_key_q;
        logic [15:0] key_q;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                write_q <= 1'b0;
            end else begin
                write_q <= key_write[b];
            end
        end

        always_ff @(posedge clk) begin
            write_key_q <= key_write_data[b*16 +: 16];
        end

        ser_clock_gate u_gate (
            .clk     (clk),
            .enable  (write_q),
            .scan_en (scan_en),
            .gclk    (key_clock[b])
        );

        always_ff @(posedge key_clock[b]) begin
            key_q <= write_key_q;
        end

        assign table_key[b*16 +: 16] = write_q ? write_key_q : key_q;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= '0;
        end else begin
            valid_q <= valid_q | key_write;
        end
    end

    assign table_valid = valid_q;

    // Buckets free for allocation
    always_comb begin
        for (int b = 0; b < BUCKETS; b++) begin
            count[b] = bucket_count[b*5 +: 5];
        end
    end

    always_comb begin
        for (int b = 0; b < BUCKETS; b++) begin
            free[b] = (6'(b) < bucket_limit) & !assign_refs[b];
            empty[b] = free[b] & (count[b] == 5'd0) & (bucket_unread[b*6 +: 6] == 6'd0);
            eligible[b] = free[b] & !match_hits_q[b] & (count[b] != 5'd0);
        end
    end

    // Empty list
    // Prefix count of the empty buckets, saturated at 9 to tell whether the
    // list of eight holds them all, by a Sklansky tree. At stage s the
    // partner of a bucket is the top of the lower half of its block, which
    // that stage leaves unchanged.
    always_comb begin
        for (int b = 0; b < BUCKETS; b++) begin
            inclusive[b] = {3'd0, empty[b]};
        end
        for (int s = 0; s < 5; s++) begin
            for (int b = 0; b < BUCKETS; b++) begin
                if (((b >> s) & 1) == 1) begin
                    inclusive[b] = saturate(inclusive[b], inclusive[((b >> (s + 1)) << (s + 1)) + (1 << s) - 1]);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            listed_q <= '0;
            length_q <= 4'd0;
            more_q <= 1'b0;
        end else begin
            listed_q[0] <= empty[0];
            for (int b = 1; b < BUCKETS; b++) begin
                listed_q[b] <= empty[b] & (inclusive[b - 1] < 4'd8);
            end
            length_q <= (inclusive[BUCKETS - 1] > 4'd8) ? 4'd8 : inclusive[BUCKETS - 1];
            more_q <= inclusive[BUCKETS - 1] > 4'd8;
        end
    end

    always_ff @(posedge clk) begin
        position_q[0] <= 3'd0;
        for (int b = 1; b < BUCKETS; b++) begin
            position_q[b] <= inclusive[b - 1][2:0];
        end
    end

    always_comb begin
        for (int e = 0; e < 8; e++) begin
            for (int b = 0; b < BUCKETS; b++) begin
                list_onehot[e*BUCKETS + b] = listed_q[b] & (position_q[b] == 3'(e));
            end
        end
    end

    assign list_length = length_q;
    assign list_more = more_q;

    // Largest count among the eligible buckets
    always_comb begin
        for (int v = 1; v < 32; v++) begin
            reached[v] = 1'b0;
            for (int b = 0; b < BUCKETS; b++) begin
                reached[v] = reached[v] | (eligible[b] & (count[b] >= 5'(v)));
            end
        end
        reached[32] = 1'b0;
        largest = 5'd0;
        for (int v = 1; v < 32; v++) begin
            largest = largest | ({5{reached[v] & !reached[v + 1]}} & 5'(v));
        end
        for (int b = 0; b < BUCKETS; b++) begin
            largest_set[b] = eligible[b] & (count[b] == largest);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            largest_q <= '0;
        end else begin
            largest_q <= largest_set;
        end
    end

    // Victim
    // The lowest index among the largest counts is taken after the register,
    // in parallel with the next cycle's key compare.
    always_comb begin
        for (int b = 0; b < BUCKETS; b++) begin
            victim_onehot[b] = largest_q[b] & !(|(largest_q & lower_mask(b)));
        end
        victim_key = 16'd0;
        victim_count = 5'd0;
        victim_first_slot = 5'd0;
        for (int b = 0; b < BUCKETS; b++) begin
            victim_key = victim_key | ({16{victim_onehot[b]}} & table_key[b*16 +: 16]);
            victim_count = victim_count | ({5{victim_onehot[b]}} & count[b]);
            victim_first_slot = victim_first_slot | ({5{victim_onehot[b]}} & (bucket_wptr[b*5 +: 5] - count[b]));
        end
        victim_ok = (|largest_q) & (victim_count != 5'd0);
    end

    function automatic logic [BUCKETS-1:0] lower_mask(input int b);
        logic [BUCKETS-1:0] mask;
        for (int i = 0; i < BUCKETS; i++) begin
            mask[i] = i < b;
        end
        return mask;
    endfunction

    function automatic logic [3:0] saturate(input logic [3:0] a, input logic [3:0] b);
        logic [4:0] sum;
        sum = {1'b0, a} + {1'b0, b};
        return (sum > 5'd9) ? 4'd9 : sum[3:0];
    endfunction

    // assertions
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(|(key_write & assign_refs)));
            assert (!(|(key_write & ~listed_q & ~victim_onehot)));
        end
    end

endmodule
