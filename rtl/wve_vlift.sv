// Vertical 5/3 lifting over a history of four lines in four SRAMs.
module wve_vlift
  import wve_pkg::*;
(
  input  logic                 clk,        // gated, runs while a frame is busy
  input  logic                 sram_clk,   // ungated, for the SRAMs
  input  logic                 rst_n,
  input  logic                 test_mode,

  // FROM COLOR TRANSFORM
  input  logic                 pix_valid,
  input  logic                 pix_flush,
  input  logic [9:0]           pix_beat,
  input  logic [10:0]          pix_line,
  input  logic [1:0][2:0][9:0] pix_data,

  // TO HORIZONTAL LIFTING
  output logic                 vl_valid,
  output logic                 vl_first,
  output logic                 vl_last,
  output logic [1:0][2:0][9:0] vl_low,
  output logic [1:0][2:0][9:0] vl_high,

  // SELF-TEST
  input  bist_command_t        bist,
  output logic [3:0]           bist_mismatch
);

  localparam logic [9:0] LAST_BEAT = 10'(BEATS_PER_LINE - 1);

  // Per column, x words hold Y, Cb and Cr in 8, 9 and 9 bits from bit 0,
  // and D words in 10, 11 and 11 bits.
  localparam int X_COLUMN = 26;
  localparam int D_COLUMN = 32;

  function automatic int x_width(input int component);
    x_width = component == 0 ? 8 : 9;
  endfunction

  function automatic int x_offset(input int component);
    x_offset = component == 0 ? 0 : component == 1 ? 8 : 17;
  endfunction

  function automatic int d_offset(input int component);
    d_offset = component == 0 ? 0 : component == 1 ? 10 : 21;
  endfunction

  // BEAT CONTROL
  // Line n is kept in SRAM n mod 4, so even lines sit in SRAMs 0 and 2 and
  // odd lines in 1 and 3, and bit 1 of the line picks the pair member.
  typedef struct packed {
    logic odd;      // read x of the line above, write D
    logic emit;     // even line from 2 on, or the flush
    logic older;    // D of three lines up exists
    logic first;    // precinct 0, where H[-1] = H[1]
    logic flush;
    logic bank;     // bit 1 of the line
  } control_t;

  control_t pix_control;

  assign pix_control.odd = pix_valid && !pix_flush && pix_line[0];
  assign pix_control.emit = pix_valid && !pix_line[0] && pix_line != 11'd0;
  assign pix_control.older = pix_valid && !pix_line[0] && pix_line >= 11'd4;
  assign pix_control.first = pix_valid && pix_line == 11'd2;
  assign pix_control.flush = pix_valid && pix_flush;
  assign pix_control.bank = pix_valid && pix_line[1];

  // PIPELINE
  // Stage 1 accesses the SRAMs for the beat that arrived (stage A), stage 4
  // for the beat three cycles older (stage B), and read data comes back two
  // cycles after each.
  control_t [6:1]       control;
  logic     [3:1][9:0]  word;
  logic     [6:1][51:0] x_stage;
  logic     [9:4]       beat_first;
  logic     [9:4]       beat_last;
  logic     [9:7]       emit_late;
  logic     [8:7]       first_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
      emit_late <= '0;
      first_late <= '0;
    end else begin
      control <= {control[5:1], pix_control};
      emit_late <= {emit_late[8:7], control[6].emit};
      first_late <= {first_late[7], control[6].first};
    end
  end

  logic [51:0] pix_x;

  for (genvar column = 0; column < 2; column++) begin : g_pack
    for (genvar component = 0; component < 3; component++) begin : g_component
      assign pix_x[X_COLUMN*column+x_offset(component) +: x_width(component)] =
        pix_data[column][component][x_width(component)-1:0];
    end
  end

  always_ff @(posedge clk) begin
    word <= {word[2:1], pix_beat};
    x_stage <= {x_stage[5:1], pix_x};
    beat_first <= {beat_first[8:4], word[3] == 10'd0};
    beat_last <= {beat_last[8:4], word[3] == LAST_BEAT};
  end

  // SRAM REQUESTS
  logic [3:0] request_a;
  logic [3:0] write_a;
  logic [3:0] request_b;
  logic [3:0] write_b;

  always_comb begin
    request_a = '0;
    write_a = '0;
    request_a[{pix_line[1], 1'b0}] = pix_valid && !pix_flush;
    write_a[{pix_line[1], 1'b0}] = pix_valid && !pix_flush && !pix_line[0];

    request_b = '0;
    write_b = '0;
    if (control[3].odd) begin
      request_b[{control[3].bank, 1'b1}] = 1'b1;
      write_b[{control[3].bank, 1'b1}] = 1'b1;
    end
    if (control[3].emit) begin
      request_b[{!control[3].bank, 1'b0}] = 1'b1;
      request_b[{!control[3].bank, 1'b1}] = 1'b1;
      request_b[{control[3].bank, 1'b1}] = control[3].older;
    end
  end

  // SRAM PORTS
  logic [3:0]       memory_enable;
  logic [3:0]       memory_write;
  logic [3:0][9:0]  memory_address;
  logic [63:0]      x_write_data;
  logic [63:0]      d_write_data;
  logic [3:0][63:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= '0;
      memory_write <= '0;
    end else begin
      memory_enable <= request_a | request_b;
      memory_write <= write_a | write_b;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (request_a[index]) begin
        memory_address[index] <= pix_beat;
      end else if (request_b[index]) begin
        memory_address[index] <= word[3];
      end
    end
  end

  assign x_write_data = {12'd0, x_stage[1]};

  wve_sram u_line0 (
    .clk       (sram_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (memory_enable[0]),
    .write     (memory_write[0]),
    .address   (memory_address[0]),
    .write_data(x_write_data),
    .read_data (read_data[0]),
    .bist      (bist),
    .bist_mismatch(bist_mismatch[0])
  );

  wve_sram u_line1 (
    .clk       (sram_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (memory_enable[1]),
    .write     (memory_write[1]),
    .address   (memory_address[1]),
    .write_data(d_write_data),
    .read_data (read_data[1]),
    .bist      (bist),
    .bist_mismatch(bist_mismatch[1])
  );

  wve_sram u_line2 (
    .clk       (sram_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (memory_enable[2]),
    .write     (memory_write[2]),
    .address   (memory_address[2]),
    .write_data(x_write_data),
    .read_data (read_data[2]),
    .bist      (bist),
    .bist_mismatch(bist_mismatch[2])
  );

  wve_sram u_line3 (
    .clk       (sram_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (memory_enable[3]),
    .write     (memory_write[3]),
    .address   (memory_address[3]),
    .write_data(d_write_data),
    .read_data (read_data[3]),
    .bist      (bist),
    .bist_mismatch(bist_mismatch[3])
  );

  // READ DATA SELECTS
  // Stage 3 gets x of the line above an odd line. Stage 6 gets, for an
  // even line n, x[n-2] and D[n-1] from the pair member other than its own,
  // and D[n-3] from its own odd member. Stage 6 only selects and registers,
  // because its select fans out to 180 bits and the read data come from
  // SRAMs placed far apart.
  logic [51:0] x_above;
  logic [51:0] x_older;
  logic [51:0] x_old;
  logic [51:0] x_below;
  logic [63:0] d_new;
  logic [63:0] d_old;

  assign x_above = control[3].bank ? read_data[2][51:0] : read_data[0][51:0];
  assign x_older = control[6].bank ? read_data[0][51:0] : read_data[2][51:0];

  always_ff @(posedge clk) begin
    x_old <= x_older;
    x_below <= control[6].flush ? x_older : x_stage[6];
    d_new <= control[6].bank ? read_data[1] : read_data[3];
    d_old <= control[6].bank ? read_data[3] : read_data[1];
  end

  // LIFTING
  // With s = D - x - 1, H = floor(s / 2) + 1 and
  // L = x + floor((floor(s_old / 2) + floor(s_new / 2)) / 4) + 1.
  logic [63:0] d_next;

  for (genvar column = 0; column < 2; column++) begin : g_column
    for (genvar component = 0; component < 3; component++) begin : g_component
      localparam int XW = x_width(component);
      localparam int DW = XW + 2;
      localparam int XO = X_COLUMN * column + x_offset(component);
      localparam int DO = D_COLUMN * column + d_offset(component);

      // D of an odd line
      logic signed [XW-1:0] x_odd;
      logic signed [XW-1:0] x_line_above;

      assign x_odd = x_stage[3][XO +: XW];
      assign x_line_above = x_above[XO +: XW];
      assign d_next[DO +: DW] = (DW'(x_odd) <<< 1) - DW'(x_line_above);

      // Halves of the differences
      logic signed [XW-1:0] x_even_7;
      logic signed [XW-1:0] x_below_7;
      logic signed [DW-1:0] d_below;
      logic signed [DW-1:0] d_above;
      logic signed [DW-2:0] half_new;
      logic signed [DW-2:0] half_old;
      logic signed [XW-1:0] x_even_8;

      assign x_even_7 = x_old[XO +: XW];
      assign x_below_7 = x_below[XO +: XW];
      assign d_below = d_new[DO +: DW];
      assign d_above = d_old[DO +: DW];

      always_ff @(posedge clk) begin
        half_new <= (DW-1)'((d_below + DW'(~x_below_7)) >>> 1);
        half_old <= (DW-1)'((d_above + DW'(~x_even_7)) >>> 1);
        x_even_8 <= x_even_7;
      end

      // High row and quarter sum
      logic signed [DW-2:0] half_above;
      logic signed [XW-1:0] quarter;
      logic signed [XW:0]   high;
      logic signed [XW-1:0] x_even_9;

      assign half_above = first_late[8] ? half_new : half_old;

      always_ff @(posedge clk) begin
        quarter <= XW'((DW'(half_new) + DW'(half_above)) >>> 2);
        high <= (XW+1)'(half_new) + (XW+1)'(1);
        x_even_9 <= x_even_8;
      end

      // Low row
      logic signed [XW:0] low;

      assign low = (XW+1)'(x_even_9) + (XW+1)'(quarter) + (XW+1)'(1);

      always_ff @(posedge clk) begin
        vl_low[column][component] <= 10'(low);
        vl_high[column][component] <= 10'(high);
      end
    end
  end

  always_ff @(posedge clk) begin
    d_write_data <= d_next;
  end

  // OUTPUT FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vl_valid <= 1'b0;
      vl_first <= 1'b0;
      vl_last <= 1'b0;
    end else begin
      vl_valid <= emit_late[9];
      vl_first <= emit_late[9] && beat_first[9];
      vl_last <= emit_late[9] && beat_last[9];
    end
  end

  // ACCESS CHECKS
  // The slot registers below only feed the assertions, so synthesis drops
  // them. A slot is the line an SRAM holds and the last word written to it.
  logic [3:1][10:0] line_stage;
  logic [3:0][10:0] access_line;
  logic [3:0][9:0]  access_word;
  logic [3:0]       slot_valid;
  logic [3:0][10:0] slot_line;
  logic [3:0][9:0]  slot_word;
  logic             frame_start;

  always_ff @(posedge clk) begin
    line_stage <= {line_stage[2:1], pix_line};
  end

  always_comb begin
    access_line = '0;
    access_word = '0;
    for (int index = 0; index < 4; index++) begin
      if (request_a[index]) begin
        access_line[index] = write_a[index] ? pix_line : pix_line - 11'd1;
        access_word[index] = pix_beat;
      end else begin
        access_word[index] = word[3];
      end
    end
    if (control[3].odd) begin
      access_line[{control[3].bank, 1'b1}] = line_stage[3];
    end
    if (control[3].emit) begin
      access_line[{!control[3].bank, 1'b0}] = line_stage[3] - 11'd2;
      access_line[{!control[3].bank, 1'b1}] = line_stage[3] - 11'd1;
      access_line[{control[3].bank, 1'b1}] = line_stage[3] - 11'd3;
    end
  end

  assign frame_start = pix_valid && !pix_flush && pix_line == 11'd0 && pix_beat == 10'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_line <= '0;
      slot_word <= '0;
    end else begin
      if (frame_start) begin
        slot_valid <= '0;
      end
      for (int index = 0; index < 4; index++) begin
        if (write_a[index] || write_b[index]) begin
          slot_valid[index] <= 1'b1;
          slot_line[index] <= access_line[index];
          slot_word[index] <= access_word[index];
        end
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_check
    logic reading;
    logic slot_holds_word;

    assign reading = (request_a[index] || request_b[index]) && !(write_a[index] || write_b[index]);
    assign slot_holds_word = slot_valid[index]
                          && slot_line[index] == access_line[index]
                          && slot_word[index] >= access_word[index];

    single_access : assert property (@(posedge clk)
      !(request_a[index] && request_b[index]))
      else $error("SRAM %0d has two accesses in one cycle", index);

    read_written_slot : assert property (@(posedge clk)
      reading |-> slot_holds_word)
      else $error("SRAM %0d reads line %0d word %0d, not written in this frame",
                  index, access_line[index], access_word[index]);
  end

endmodule
