// One 1024x64 single-port SRAM with its read-data register and self-test compare.
module wve_sram
  import wve_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          enable,      // access this cycle
  input  logic          write,       // write when 1, read when 0
  input  logic [9:0]    address,
  input  logic [63:0]   write_data,
  output logic [63:0]   read_data,   // two cycles after a read

  // SELF-TEST
  input  bist_command_t bist,
  output logic          bist_mismatch
);

  logic [63:0] macro_data;
  logic        command_enable;          // registered command, beside the macro
  logic        command_memory_enable;
  logic        command_write;
  logic        command_read;
  logic [9:0]  command_address;
  logic        command_data_even;
  logic        command_data_odd;
  logic        bist_enable;
  logic        bist_memory_enable;

  // Test mode keeps the macro on its functional port, whatever the scan flip-flops hold.
  assign bist_enable = command_enable && !test_mode;
  assign bist_memory_enable = command_memory_enable && !test_mode;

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
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_enable),
    .A_BIST_MEN (bist_memory_enable),
    .A_BIST_WEN (command_write),
    .A_BIST_REN (command_read),
    .A_BIST_ADDR(command_address),
    .A_BIST_DIN ({32{command_data_odd, command_data_even}}),
    .A_BIST_BM  ({64{1'b1}})
  );

  // READ-DATA REGISTER
  // No reset: the register only follows the macro, and nothing reads it
  // before a read has filled it.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

  // SELF-TEST COMMAND AND COMPARE
  // The command is registered beside the macro, since it comes from across
  // the die. The expected bits follow the access to the read-data register.
  // A_BIST_EN falls one edge after the rest of the command when the domain
  // enters reset, so that the access before the reset is followed by an idle
  // cycle, as the datasheet asks of every change of A_BIST_EN.
  logic       reset_late_n;
  logic       enable_rst_n;
  logic [1:0] access_expected;
  logic       access_read;
  logic [1:0] data_expected;
  logic       data_read;

  always_ff @(posedge clk) begin
    reset_late_n <= rst_n;
  end

  assign enable_rst_n = test_mode ? rst_n : reset_late_n;

  always_ff @(posedge clk or negedge enable_rst_n) begin
    if (!enable_rst_n) begin
      command_enable <= 1'b0;
    end else begin
      command_enable <= bist.enable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_memory_enable <= 1'b0;
      command_write <= 1'b0;
      command_read <= 1'b0;
      command_address <= '0;
      command_data_even <= 1'b0;
      command_data_odd <= 1'b0;
      access_expected <= 2'b00;
      access_read <= 1'b0;
      data_expected <= 2'b00;
      data_read <= 1'b0;
      bist_mismatch <= 1'b0;
    end else begin
      command_memory_enable <= bist.memory_enable;
      command_write <= bist.write;
      command_read <= bist.read;
      command_address <= bist.address;
      command_data_even <= bist.data_even;
      command_data_odd <= bist.data_odd;
      access_expected <= {command_data_odd, command_data_even};
      access_read <= command_enable && command_memory_enable && command_read;
      data_expected <= access_expected;
      data_read <= access_read;
      bist_mismatch <= data_read && (read_data != {32{data_expected}});
    end
  end

endmodule
