// Core-clock register file: controls, status and the event counters, and the
// core side of the AHB crossing. A request from the bridge is taken once when
// its synchronised req rises, the write or read is done in that cycle and ack
// is raised until req falls. Event pulses are registered before they count,
// and the counters run on a gated clock.

module ser_regs #(
  parameter int BUCKETS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  ev_threads_in,
  input  logic [3:0]  ev_threads_out,
  input  logic        ev_warp_full,
  input  logic        ev_warp_evicted,
  input  logic        ev_warp_drained,
  input  logic        ev_window,
  input  logic        ev_hold_bank,
  input  logic        ev_hold_slot,
  input  logic        ev_hold_egress,
  input  logic        ev_proto,
  input  logic [5:0]  st_live_buckets,
  input  logic        st_drain,

  output logic        ctrl_enable,
  output logic        drain_request,
  output logic [5:0]  bucket_limit,
  output logic [15:0] window_timeout,

  input  logic        req,
  input  logic [11:2] req_addr,
  input  logic        req_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] req_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        core_reset_flag
);

  localparam logic [9:0] ID_INDEX = 10'd0;
  localparam logic [9:0] CTRL_INDEX = 10'd1;
  localparam logic [9:0] LIMIT_INDEX = 10'd2;
  localparam logic [9:0] TIMEOUT_INDEX = 10'd3;
  localparam logic [9:0] STATUS_INDEX = 10'd4;
  localparam logic [9:0] FIRST_COUNTER_INDEX = 10'd8;
  localparam int COUNTERS = 9;
  localparam logic [31:0] ID_VALUE = 32'h5345_5201;

  // Handshake
  logic       req_synced;
  logic [3:0] flag_hold_count;
  logic       armed;
  logic       act;

  ser_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_synced)
  );

  assign act = req_synced & armed;

  // The flag stays set for 15 cycles after the reset ends even when req is
  // low. A req that the bridge raised before it saw the flag can still be on
  // its way, and it must reach us while the flag is set, or we would serve a
  // transfer that the bridge ends with ERROR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_flag <= 1'b1;
      flag_hold_count <= '0;
      armed <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (!(&flag_hold_count)) begin
        flag_hold_count <= flag_hold_count + 4'd1;
      end
      if ((&flag_hold_count) & !req_synced) begin
        core_reset_flag <= 1'b0;
      end
      armed <= !req_synced & !core_reset_flag;
      ack <= req_synced & (ack | armed);
    end
  end

  // Writes
  logic write_ctrl;
  logic write_limit;
  logic write_timeout;
  logic clear_request;
  logic clear_follow;

  assign write_ctrl = act & req_write & (req_addr == CTRL_INDEX);
  assign write_limit = act & req_write & (req_addr == LIMIT_INDEX);
  assign write_timeout = act & req_write & (req_addr == TIMEOUT_INDEX);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b1;
      drain_request <= 1'b0;
      clear_request <= 1'b0;
      clear_follow <= 1'b0;
      bucket_limit <= 6'(BUCKETS);
      window_timeout <= '0;
    end else begin
      drain_request <= write_ctrl & req_wdata[1];
      clear_request <= write_ctrl & req_wdata[2];
      clear_follow <= clear_request;
      if (write_ctrl) begin
        ctrl_enable <= req_wdata[0];
      end
      if (write_limit) begin
        bucket_limit <= req_wdata[5:0];
      end
      if (write_timeout) begin
        window_timeout <= req_wdata[15:0];
      end
    end
  end

  // Event register
  logic [COUNTERS-1:0][3:0] increment;
  logic                     proto_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
      proto_event <= 1'b0;
    end else begin
      increment[0] <= ev_threads_in;
      increment[1] <= ev_threads_out;
      increment[2] <= {3'd0, ev_warp_full};
      increment[3] <= {3'd0, ev_warp_evicted};
      increment[4] <= {3'd0, ev_warp_drained};
      increment[5] <= {3'd0, ev_window};
      increment[6] <= {3'd0, ev_hold_bank};
      increment[7] <= {3'd0, ev_hold_slot};
      increment[8] <= {3'd0, ev_hold_egress};
      proto_event <= ev_proto;
    end
  end

  // Counters
  // Each counter has a gate of its own, so that each gate drives one small
  // subtree. rst_n reaches every gate enable, and a gate on all counters
  // needed its enable a whole subtree ahead of the edge.
  logic [COUNTERS-1:0][31:0] counter;
  logic [10:0]               resident_threads;
  logic                      proto;

  // A clear also drops the events registered in its own cycle, so a counter
  // that would have counted then still reads 0 afterwards.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic count_enable;
    logic count_clk;

    assign count_enable = !rst_n | clear_request | (increment[i] != 4'd0);

    ser_clock_gate u_gate (
      .clk     (clk),
      .enable  (count_enable),
      .scan_en (scan_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n | clear_request) begin
        counter[i] <= '0;
      end else if (!clear_follow) begin
        counter[i] <= counter[i] + 32'(increment[i]);
      end
    end
  end

  // Status
  logic status_enable;
  logic status_clk;

  assign status_enable = !rst_n | clear_request | proto_event | (increment[0] != 4'd0) | (increment[1] != 4'd0);

  ser_clock_gate u_status_gate (
    .clk     (clk),
    .enable  (status_enable),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_n | clear_request) begin
      proto <= 1'b0;
    end else if (!clear_follow & proto_event) begin
      proto <= 1'b1;
    end
  end

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      resident_threads <= '0;
    end else begin
      resident_threads <= resident_threads + 11'(increment[0]) - 11'(increment[1]);
    end
  end

  // Reads
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (req_addr)
      ID_INDEX: read_data = ID_VALUE;
      CTRL_INDEX: read_data = {31'd0, ctrl_enable};
      LIMIT_INDEX: read_data = {26'd0, bucket_limit};
      TIMEOUT_INDEX: read_data = {16'd0, window_timeout};
      STATUS_INDEX: read_data = {6'd0, proto, st_drain, 5'd0, resident_threads, 2'd0, st_live_buckets};
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (req_addr == FIRST_COUNTER_INDEX + 10'(i)) begin
            read_data = counter[i];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (act & !req_write) begin
      ack_rdata <= read_data;
    end
  end

endmodule
