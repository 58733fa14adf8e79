module wve_pack_reset_check
  import wve_pkg::*;
#(
  parameter int RESERVE_BITS = 4
) (
  input logic                    rst_n,
  input logic                    pending_valid,
  input logic                    active,
  input logic [QUANT_BITS-1:0]   pending_q,
  input logic [REFINE_BITS-1:0]  pending_r,
  input logic [QUANT_BITS-1:0]   precinct_q,
  input logic [REFINE_BITS-1:0]  precinct_r,
  input logic [9:0]              precinct_index,
  input logic [1:0]              precinct_bank,
  input logic [9:0]              next_index,
  input logic [1:0]              next_bank,
  input logic [1:0]              component,
  input logic [2:0]              band,
  input logic [RESERVE_BITS-1:0] reserved,
  input logic [9:0]              address,
  input logic [2:0]              run_position,
  input logic                    rd_valid,
  input logic                    yc_done
);

  bit seen_low = 1'b0;
  int releases = 0;

  function automatic void expect_zero(input string name, input logic [9:0] value);
    if (value !== '0) begin
      $error("%m: %s is %0d at reset release %0d, %0.3f ns; its reset value is 0", name, value, releases,
             $realtime);
    end
  endfunction

  initial wve_extra_tb.pack_checkers++;

  always @(negedge rst_n) seen_low = 1'b1;

  // RESET VALUES
  // Every state register of the packer holds its reset value when the reset is released, also
  // after a reset in the middle of a frame or with a precinct waiting.
  always @(posedge rst_n) begin
    if (seen_low && rst_n === 1'b1) begin
      releases++;
      wve_extra_tb.pack_releases++;
      expect_zero("pending_valid", 10'(pending_valid));
      expect_zero("active", 10'(active));
      expect_zero("pending_q", 10'(pending_q));
      expect_zero("pending_r", 10'(pending_r));
      expect_zero("precinct_q", 10'(precinct_q));
      expect_zero("precinct_r", 10'(precinct_r));
      expect_zero("precinct_index", precinct_index);
      expect_zero("precinct_bank", 10'(precinct_bank));
      expect_zero("next_index", next_index);
      expect_zero("next_bank", 10'(next_bank));
      expect_zero("component", 10'(component));
      expect_zero("band", 10'(band));
      expect_zero("reserved", 10'(reserved));
      expect_zero("address", address);
      expect_zero("run_position", 10'(run_position));
      expect_zero("rd_valid", 10'(rd_valid));
      expect_zero("yc_done", 10'(yc_done));
    end
  end

endmodule
