// One 1024x64 single-port SRAM with its read-data register at the macro.
module wve_sram (
  input  logic        clk,
  input  logic        enable,      // access this cycle
  input  logic        write,       // write when 1, read when 0
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data    // two cycles after a read
);

  logic [63:0] macro_data;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (enable),
    .A_WEN      (write),
    .A_REN      (~write),
    .A_ADDR     (address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_data),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(10'd0),
    .A_BIST_DIN (64'd0),
    .A_BIST_BM  (64'd0)
  );

  // READ-DATA REGISTER
  // No reset: the register only follows the macro, and nothing reads it
  // before a read has filled it.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
