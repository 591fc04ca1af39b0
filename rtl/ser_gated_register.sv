// Register behind clock gates, one gate for each group of bits. Each gate
// then drives a small subtree, so the enable's setup at the gate loses
// little to the gated clock's own insertion.
module ser_gated_register #(
    parameter int WIDTH = 64,
    parameter int GROUPS = 8
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             enable,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    localparam int GROUP_BITS = (WIDTH + GROUPS - 1) / GROUPS;

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
        localparam int LOW = group * GROUP_BITS;
        localparam int HIGH = (LOW + GROUP_BITS < WIDTH) ? LOW + GROUP_BITS : WIDTH;

        logic gated_clock;

        ser_clock_gate u_gate (
            .clk     (clk),
            .enable  (enable),
            .scan_en (scan_en),
            .gclk    (gated_clock)
        );

        always_ff @(posedge gated_clock) begin
            q[HIGH-1:LOW] <= d[HIGH-1:LOW];
        end
    end

endmodule
