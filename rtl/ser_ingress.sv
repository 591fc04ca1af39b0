// Ingress skid buffer. The head entry feeds the match stage and the spare
// entry catches a beat that arrives while the head is held, which lets
// in_ready come from a flop. in_ready falls once the spare entry is in use,
// and stays low while the unit is disabled or in reset. Both entries sit
// behind clock gates, so beat_ready reaches gate enables rather than
// the select of every entry bit.
module ser_ingress (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         enable,

    input  logic         in_valid,
    output logic         in_ready,
    input  logic [7:0]   in_lane_valid,
    input  logic [127:0] in_key,
    input  logic [31:0]  in_hint,
    input  logic [511:0] in_record,
    input  logic         in_last,
    input  logic         in_window_end,

    output logic         beat_valid,
    input  logic         beat_ready,
    output logic [7:0]   beat_lane_valid,
    output logic [127:0] beat_key,
    output logic [31:0]  beat_hint,
    output logic [511:0] beat_record,
    output logic         beat_last,
    output logic         beat_window_end,

    output logic [3:0]   ev_threads_in
);

    localparam int BEAT_BITS = 8 + 128 + 32 + 512 + 1 + 1;

    logic [BEAT_BITS-1:0] in_beat;
    logic [BEAT_BITS-1:0] head_beat;
    logic [BEAT_BITS-1:0] spare_beat;
    logic                 head_valid;
    logic                 spare_valid;
    logic                 take;
    logic                 head_free;
    logic                 head_load;
    logic                 spare_load;
    logic                 spare_valid_next;
    logic [7:0]           accepted_lanes;

    assign in_beat = {in_lane_valid, in_key, in_hint, in_record, in_last, in_window_end};

    assign beat_valid = head_valid;
    assign {beat_lane_valid, beat_key, beat_hint, beat_record, beat_last, beat_window_end} = head_beat;

    // Entry control
    // in_ready is only 1 while the spare entry is empty, so a beat taken
    // at an edge never meets a full spare entry.
    assign take = in_valid & in_ready;
    assign head_free = !head_valid | beat_ready;
    assign head_load = head_free & (spare_valid | take);
    assign spare_load = take & !head_free;
    assign spare_valid_next = (spare_valid | take) & !head_free;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
            in_ready <= 1'b0;
            accepted_lanes <= 8'b0;
        end else begin
            head_valid <= !head_free | spare_valid | take;
            spare_valid <= spare_valid_next;
            in_ready <= enable & !spare_valid_next;
            accepted_lanes <= take ? in_lane_valid : 8'b0;
        end
    end

    // Entries
    // Each entry is split over eight clock gates, because beat_ready comes
    // late from the assign stage and a gate on all 682 bits would need its
    // enable a whole subtree earlier.
    ser_gated_register #(
        .WIDTH  (BEAT_BITS),
        .GROUPS (8)
    ) u_head (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (head_load),
        .d       (spare_valid ? spare_beat : in_beat),
        .q       (head_beat)
    );

    ser_gated_register #(
        .WIDTH  (BEAT_BITS),
        .GROUPS (8)
    ) u_spare (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (spare_load),
        .d       (in_beat),
        .q       (spare_beat)
    );

    // Thread count for the counters
    // The accepted lanes are registered before the count so that the input
    // ports see only an AND gate, and the pulse follows the accepting edge
    // by one cycle.
    always_comb begin
        ev_threads_in = 4'd0;
        for (int lane = 0; lane < 8; lane++) begin
            ev_threads_in = ev_threads_in + {3'b0, accepted_lanes[lane]};
        end
    end

    // Skid invariant
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(take && spare_valid));
        end
    end

endmodule
