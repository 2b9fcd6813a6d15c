// ----------------------------------------------------------------------
// lane_deal.sv
// Hold and deal registers of one lane
// ----------------------------------------------------------------------

module lane_deal (
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [511:0]         llr,
  input  logic                 codeword,
  input  logic                 start,
  input  logic [1:0]           mode,
  input  logic [1:0]           first,
  input  logic [1:0]           second,
  output logic [1:0][255:0]    cw_llr,
  output logic [1:0]           cw_valid,
  output logic [1:0]           cw_first,
  output logic [1:0]           cw_start,
  output logic [1:0][1:0]      cw_mode
);

  logic [255:0] hold_q;
  logic         hold_clk;

  // Hold register for the second half-word
  clock_gate u_gate_hold (
    .clk       (clk_core),
    .enable    (codeword),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= llr[511:256];
  end

  // Deal registers, index 0 for the phase 0 partition
  for (genvar p = 0; p < 2; p++) begin : gen_deal
    logic         deal_clk;
    logic [255:0] llr_q;
    logic [1:0]   mode_q;

    clock_gate u_gate_deal (
      .clk       (clk_core),
      .enable    (first[p] | second[p]),
      .scan_en   (scan_en),
      .gated_clk (deal_clk)
    );

    always_ff @(posedge deal_clk) begin
      llr_q  <= second[p] ? hold_q : llr[255:0];
      mode_q <= mode;
    end

    assign cw_llr[p]  = llr_q;
    assign cw_mode[p] = mode_q;

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        cw_valid[p] <= 1'b0;
        cw_first[p] <= 1'b0;
        cw_start[p] <= 1'b0;
      end else begin
        cw_valid[p] <= first[p] | second[p];
        cw_first[p] <= first[p];
        cw_start[p] <= first[p] & start;
      end
    end
  end

endmodule
