// Ingress queue of two entries. The oldest entry feeds the match stage, and
// the second catches a beat that arrives while the first is held, which lets
// in_ready come from a flop. in_ready falls once both entries will be in use,
// and stays low while the unit is disabled or in reset.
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
    logic [BEAT_BITS-1:0] entry [2];
    logic [1:0]           count;
    logic [1:0]           count_next;
    logic                 write_pointer;
    logic                 read_pointer;
    logic                 take;
    logic                 pop;
    logic [7:0]           accepted_lanes;

    assign in_beat = {in_lane_valid, in_key, in_hint, in_record, in_last, in_window_end};

    assign beat_valid = count != 2'd0;
    assign {beat_lane_valid, beat_key, beat_hint, beat_record, beat_last, beat_window_end} = entry[read_pointer];

    // Queue control
    // in_ready is only 1 while an entry will be free, so a beat taken at an
    // edge always has one.
    assign take = in_valid & in_ready;
    assign pop = beat_valid & beat_ready;
    assign count_next = count + {1'b0, take} - {1'b0, pop};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            in_ready <= 1'b0;
            accepted_lanes <= 8'b0;
        end else begin
            count <= count_next;
            write_pointer <= write_pointer ^ take;
            read_pointer <= read_pointer ^ pop;
            in_ready <= enable & (count_next != 2'd2);
            accepted_lanes <= take ? in_lane_valid : 8'b0;
        end
    end

    // Entries
    // Each entry is written only by the port, so its gate enables come from
    // in_valid and a flop, and beat_ready, which comes late from the assign
    // stage, reaches only the read pointer and the count.
    for (genvar index = 0; index < 2; index++) begin : gen_entry
        logic                 entry_load;
        logic [BEAT_BITS-1:0] stored;

        assign entry_load = take && write_pointer == index;

        ser_gated_register #(
            .WIDTH  (BEAT_BITS),
            .GROUPS (8)
        ) u_entry (
            .clk     (clk),
            .scan_en (scan_en),
            .enable  (entry_load),
            .d       (in_beat),
            .q       (stored)
        );

        assign entry[index] = stored;
    end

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

    // Queue invariant
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(take && count == 2'd2));
        end
    end

endmodule
