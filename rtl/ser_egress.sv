// Egress packer. The banks' read data is registered two edges after the
// flush controller's descriptor, rotated so that lane i takes bank
// (rot + i) mod 8, and written into a five-beat output queue whose head
// register drives the port. The flush controller holds one credit per queue
// entry, so the read data register can always advance into the queue.
module ser_egress (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         rd_valid,
    input  logic [2:0]   rd_rot,
    input  logic [15:0]  rd_key,
    input  logic [5:0]   rd_count,
    input  logic [1:0]   rd_beat,
    input  logic         rd_last,
    input  logic [1:0]   rd_kind,
    input  logic [511:0] rd_data,

    output logic         out_valid,
    input  logic         out_ready,
    output logic [511:0] out_record,
    output logic [15:0]  out_key,
    output logic [31:0]  out_mask,
    output logic [1:0]   out_beat,
    output logic         out_last,

    output logic         eg_sent,
    output logic [3:0]   ev_threads_out,
    output logic         ev_warp_full,
    output logic         ev_warp_evicted,
    output logic         ev_warp_drained,
    output logic         ev_hold_egress
);

    localparam logic [1:0] KIND_FULL = 2'd0;
    localparam logic [1:0] KIND_EVICTED = 2'd1;
    localparam logic [1:0] KIND_DRAINED = 2'd2;
    localparam int ENTRIES = 4;

    // Descriptor at the bank sample edge
    logic        sample_valid;
    logic [2:0]  sample_rot;
    logic [15:0] sample_key;
    logic [5:0]  sample_count;
    logic [1:0]  sample_beat;
    logic        sample_last;
    logic [1:0]  sample_kind;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= rd_valid;
        end
    end

    always_ff @(posedge clk) begin
        sample_rot <= rd_rot;
        sample_key <= rd_key;
        sample_count <= rd_count;
        sample_beat <= rd_beat;
        sample_last <= rd_last;
        sample_kind <= rd_kind;
    end

    // Read data register
    logic         read_clock;
    logic         read_valid;
    logic [511:0] read_data;
    logic [7:0]   read_select [8];
    logic [15:0]  read_key;
    logic [5:0]   read_count;
    logic [1:0]   read_beat;
    logic         read_last;
    logic [1:0]   read_kind;

    ser_clock_gate u_gate_read (
        .clk     (clk),
        .enable  (sample_valid),
        .scan_en (scan_en),
        .gclk    (read_clock)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= sample_valid;
        end
    end

    always_ff @(posedge read_clock) begin
        read_data <= rd_data;
        for (int lane = 0; lane < 8; lane++) begin
            for (int bank = 0; bank < 8; bank++) begin
                read_select[lane][bank] <= 3'(bank) == 3'(lane) + sample_rot;
            end
        end
        read_key <= sample_key;
        read_count <= sample_count;
        read_beat <= sample_beat;
        read_last <= sample_last;
        read_kind <= sample_kind;
    end

    // Bank to lane rotation
    // The rotation is decoded into one-hot lane selects a stage early,
    // which keeps the adder out of the wide path into the queue.
    logic [511:0] rotated;

    always_comb begin
        rotated = '0;
        for (int lane = 0; lane < 8; lane++) begin
            for (int bank = 0; bank < 8; bank++) begin
                rotated[lane*64 +: 64] = rotated[lane*64 +: 64] | ({64{read_select[lane][bank]}} & read_data[bank*64 +: 64]);
            end
        end
    end

    // Queue control
    // The head register is entry 0 of the queue, and four entries wait
    // behind it in a ring.
    logic                       head_free;
    logic                       queue_empty;
    logic                       head_load;
    logic                       push;
    logic                       pop;
    logic [2:0]                 queue_count;
    logic [2:0]                 queue_count_next;
    logic [$clog2(ENTRIES)-1:0] write_pointer;
    logic [$clog2(ENTRIES)-1:0] read_pointer;

    assign eg_sent = out_valid & out_ready;
    assign head_free = !out_valid | out_ready;
    assign head_load = head_free & (!queue_empty | read_valid);
    assign pop = head_free & !queue_empty;
    assign push = read_valid & !(head_free & queue_empty);
    assign queue_count_next = queue_count + {2'b0, push} - {2'b0, pop};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            queue_count <= 3'd0;
            queue_empty <= 1'b1;
            write_pointer <= '0;
            read_pointer <= '0;
        end else begin
            out_valid <= !head_free | !queue_empty | read_valid;
            queue_count <= queue_count_next;
            queue_empty <= queue_count_next == 3'd0;
            write_pointer <= write_pointer + {{($clog2(ENTRIES)-1){1'b0}}, push};
            read_pointer <= read_pointer + {{($clog2(ENTRIES)-1){1'b0}}, pop};
        end
    end

    // Queue entries
    localparam int ENTRY_BITS = 512 + 16 + 6 + 2 + 1 + 2;

    logic [ENTRY_BITS-1:0] incoming;
    logic [ENTRY_BITS-1:0] entry [ENTRIES];

    assign incoming = {rotated, read_key, read_count, read_beat, read_last, read_kind};

    for (genvar index = 0; index < ENTRIES; index++) begin : gen_entry
        logic entry_load;

        assign entry_load = push && write_pointer == index;

        ser_gated_register #(
            .WIDTH  (ENTRY_BITS),
            .GROUPS (8)
        ) u_entry (
            .clk     (clk),
            .scan_en (scan_en),
            .enable  (entry_load),
            .d       (incoming),
            .q       (entry[index])
        );
    end

    // Head source
    logic [511:0] next_record;
    logic [15:0]  next_key;
    logic [5:0]   next_count;
    logic [1:0]   next_beat;
    logic         next_last;
    logic [1:0]   next_kind;
    logic [31:0]  next_mask;

    assign {next_record, next_key, next_count, next_beat, next_last, next_kind} = queue_empty ? incoming : entry[read_pointer];

    // Thread mask
    always_comb begin
        for (int thread = 0; thread < 32; thread++) begin
            next_mask[thread] = 6'(thread) < next_count;
        end
    end

    // Head register
    // out_ready reaches the enables of eight gates, each on a group of bits.
    // out_last has a reset, so that it is known while out_valid is low.
    localparam int HEAD_BITS = 512 + 16 + 32 + 2 + 6 + 2;

    logic [5:0] head_count;
    logic [1:0] head_kind;

    ser_gated_register #(
        .WIDTH  (HEAD_BITS),
        .GROUPS (8)
    ) u_head (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (head_load),
        .d       ({next_record, next_key, next_mask, next_beat, next_count, next_kind}),
        .q       ({out_record, out_key, out_mask, out_beat, head_count, head_kind})
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_last <= 1'b0;
        end else if (head_load) begin
            out_last <= next_last;
        end
    end

    // Events
    logic [5:0] head_remaining;
    logic [3:0] head_lanes;

    assign head_remaining = head_count - {1'b0, out_beat, 3'b0};
    assign head_lanes = head_remaining > 6'd8 ? 4'd8 : head_remaining[3:0];
    assign ev_threads_out = eg_sent ? head_lanes : 4'd0;
    assign ev_warp_full = eg_sent && out_beat == 2'd0 && head_kind == KIND_FULL;
    assign ev_warp_evicted = eg_sent && out_beat == 2'd0 && head_kind == KIND_EVICTED;
    assign ev_warp_drained = eg_sent && out_beat == 2'd0 && head_kind == KIND_DRAINED;
    assign ev_hold_egress = out_valid & !out_ready;

    // Credits keep the queue from overflowing
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(push && !pop && queue_count == 3'(ENTRIES)));
        end
    end

endmodule
