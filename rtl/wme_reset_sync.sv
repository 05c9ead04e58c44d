// ------------------------------------------------------------------------
// wme_reset_sync.sv
// Reset synchronizer with synchronous assertion
// ------------------------------------------------------------------------
module wme_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic ready_out
);

  // Asynchronous stages
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Plain stages
  // These two flops have no reset of their own, so the assertion also
  // reaches rst_n_out on a clock edge and never between edges.
  logic third_stage;
  logic fourth_stage;

  always_ff @(posedge clk) begin
    third_stage  <= second_stage;
    fourth_stage <= third_stage;
  end

  // Scan bypass
  assign rst_n_out = scan_mode ? async_rst_n : fourth_stage;

  // Ready
  // The plain stages keep their power-up value until clk has run, so a
  // reader that must see rst_n with clk stopped also takes the second
  // stage. ready_out falls with rst_n and rises with rst_n_out.
  assign ready_out = scan_mode ? async_rst_n : (second_stage && fourth_stage);

endmodule
