// Behavioural model of the fakeregfile_32x46 two-clock register file macro.
module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] mem [32];

  // WRITE
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      for (int i = 0; i < 46; i++) begin
        if (wmask_in[i]) begin
          mem[waddr_in][i] <= wdata_in[i];
        end
      end
    end
  end

  // READ
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
