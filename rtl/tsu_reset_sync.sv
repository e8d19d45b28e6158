// Reset synchronizer with asynchronous assertion and two-flop release.
module tsu_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic release_stage;

  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      release_stage <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      release_stage <= 1'b1;
      rst_n <= release_stage;
    end
  end

endmodule
