// Precinct buffer: four SRAM banks written by the grouping unit and read by the packer.
module wve_pbuf
  import wve_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,

  // WRITE PORTS, ONE A COMPONENT
  input  logic [COMPONENTS-1:0]                 wr_valid,
  input  logic [COMPONENTS-1:0][1:0]            wr_bank,
  input  logic [COMPONENTS-1:0][9:0]            wr_addr,
  input  logic [COMPONENTS-1:0][GROUP_BITS-1:0] wr_data,

  // READ PORT
  input  logic                                  rd_valid,
  input  logic [1:0]                            rd_bank,
  input  logic [9:0]                            rd_addr,
  output logic [GROUP_BITS-1:0]                 rd_data,  // two cycles after rd_valid

  // SELF-TEST
  input  bist_command_t                         bist,
  output logic [3:0]                            bist_mismatch
);

  localparam int BANKS = 4;

  logic [BANKS-1:0][COMPONENTS-1:0] write_hit;
  logic [BANKS-1:0]                 read_hit;
  logic [BANKS-1:0]                 bank_enable;
  logic [BANKS-1:0]                 bank_write;
  logic [BANKS-1:0][9:0]            bank_address;
  logic [BANKS-1:0][63:0]           bank_write_data;
  logic [BANKS-1:0][63:0]           bank_read_data;
  logic [1:0]                       read_bank_macro;
  logic [1:0]                       read_bank_data;

  // BANK INPUTS
  // The grouping unit and the packer never meet on a bank (see the checks
  // below), so each bank's inputs are an AND-OR of the ports that hit it.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int component = 0; component < COMPONENTS; component++) begin
        write_hit[bank][component] = wr_valid[component] && (wr_bank[component] == 2'(bank));
      end
      read_hit[bank] = rd_valid && (rd_bank == 2'(bank));

      bank_write[bank] = |write_hit[bank];
      bank_enable[bank] = bank_write[bank] || read_hit[bank];
      bank_address[bank] = read_hit[bank] ? rd_addr : 10'd0;
      bank_write_data[bank] = '0;
      for (int component = 0; component < COMPONENTS; component++) begin
        if (write_hit[bank][component]) begin
          bank_address[bank] = bank_address[bank] | wr_addr[component];
          bank_write_data[bank][GROUP_BITS-1:0] = bank_write_data[bank][GROUP_BITS-1:0] | wr_data[component];
        end
      end
    end
  end

  // BANKS
  wve_sram u_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0]),
    .bist       (bist),
    .bist_mismatch(bist_mismatch[0])
  );

  wve_sram u_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1]),
    .bist       (bist),
    .bist_mismatch(bist_mismatch[1])
  );

  wve_sram u_bank2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2]),
    .bist       (bist),
    .bist_mismatch(bist_mismatch[2])
  );

  wve_sram u_bank3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3]),
    .bist       (bist),
    .bist_mismatch(bist_mismatch[3])
  );

  // READ BANK SELECT
  // The select follows the read by two cycles and acts after the read-data
  // registers, so nothing stands between an SRAM output and its register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_macro <= 2'd0;
      read_bank_data <= 2'd0;
    end else begin
      read_bank_macro <= rd_bank;
      read_bank_data <= read_bank_macro;
    end
  end

  assign rd_data = bank_read_data[read_bank_data][GROUP_BITS-1:0];

  // CHECKS
`ifndef SYNTHESIS
  logic [BANKS-1:0]       draining;  // the packer has started on the bank's contents
  logic [BANKS-1:0][10:0] unread;    // groups written and not yet read

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= '0;
      unread <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        int writes;
        writes = $countones(write_hit[bank]);

        assert (writes + int'(read_hit[bank]) <= 1)
          else $error("precinct buffer: %0d writes and %0d reads on bank %0d in one cycle",
                      writes, read_hit[bank], bank);

        if (writes != 0) begin
          assert (!(draining[bank] && unread[bank] != 0))
            else $error("precinct buffer: write to bank %0d while the packer still has %0d groups to read",
                        bank, unread[bank]);
          assert (unread[bank] < 11'(GROUPS_PER_COMPONENT))
            else $error("precinct buffer: write to bank %0d, which holds a whole unread component", bank);
        end
        if (read_hit[bank]) begin
          assert (unread[bank] != 0)
            else $error("precinct buffer: read of bank %0d, which holds no unread group", bank);
        end

        if (read_hit[bank] && unread[bank] == 11'd1) begin
          draining[bank] <= 1'b0;
        end else if (read_hit[bank]) begin
          draining[bank] <= 1'b1;
        end
        unread[bank] <= unread[bank] + 11'(writes) - 11'(read_hit[bank]);
      end
    end
  end
`endif

endmodule
