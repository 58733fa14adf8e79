// Compaction shifter: appends one field a cycle to a bit buffer and sends whole words and padding.
module wve_pack_shifter
  import wve_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [BUDGET_BITS-1:0]  budget,

  // FIELDS, RIGHT-ALIGNED
  input  logic                    field_valid,
  input  logic [63:0]             field_bits,
  input  logic [6:0]              field_length,    // 0 .. 64
  input  logic                    field_last,      // last field of a precinct
  output logic                    field_accept,

  // CODESTREAM
  output logic [63:0]             m_cs_tdata,
  output logic                    m_cs_tvalid,
  input  logic                    m_cs_tready,
  output logic                    m_cs_tlast,
  output logic                    m_cs_tuser,
  output logic                    precinct_done
);

  // BIT BUFFER
  // The next bit to send is bit 127. Bits below the fill level are zero, so
  // a field is ORed in, and a precinct's last word comes out zero-filled.
  logic [127:0]           buffer;
  logic [7:0]             fill;              // 0 .. 128
  logic                   boundary_valid;    // the ending precinct still has words in the buffer
  logic [1:0]             boundary_words;
  logic                   pad_active;
  logic [BUDGET_BITS-1:0] words_left;        // of the current precinct, 0 before its header

  logic                   space;
  logic                   emit_data;
  logic                   emit_pad;
  logic                   emit;
  logic                   room;
  logic [7:0]             base_fill;
  logic [6:0]             offset;
  logic [127:0]           placed;
  logic [127:0]           buffer_next;
  logic [7:0]             appended;
  logic [7:0]             fill_next;
  logic                   precinct_ends;
  logic                   data_end;
  logic                   empty_end;

  logic [63:0]            word;
  logic                   word_first;
  logic                   word_last;
  logic                   word_user;
  logic [BUDGET_BITS-1:0] words_left_next;

  // Emission depends on registers only, so the output handshake never
  // reaches the shifter.
  always_comb begin
    emit_data = space && !pad_active && (fill >= 8'd64);
    emit_pad = space && pad_active;
    emit = emit_data || emit_pad;

    // A field shorter than 2^k fits while the fill is at most 128 - 2^k.
    // These tests replace fill + length <= 128, whose adder would sit on the
    // field stage's enable, and still let short fields of the next precinct
    // fill the buffer while padding goes out.
    base_fill = emit_data ? fill - 8'd64 : fill;
    room = emit_data || fill <= 8'd64 || field_length == 7'd0;
    for (int k = 1; k < 6; k++) begin
      room = room || (fill <= 8'(128 - (1 << k)) && field_length < 7'(1 << k));
    end
    field_accept = field_valid && room;

    // An empty field at an empty buffer wraps to a shift of 0, which is harmless.
    offset = 7'(8'd128 - base_fill - 8'(field_length));
    placed = {64'd0, field_bits} << offset;
    buffer_next = (emit_data ? {buffer[63:0], 64'd0} : buffer) | (field_accept ? placed : 128'd0);

    appended = base_fill + (field_accept ? 8'(field_length) : 8'd0);
    precinct_ends = field_accept && field_last;
    fill_next = precinct_ends ? ((appended + 8'd63) & 8'hC0) : appended;
  end

  // WORDS
  always_comb begin
    word = emit_data ? buffer[127:64] : 64'd0;
    word_first = words_left == '0;
    word_last = words_left == BUDGET_BITS'(1);
    word_user = word_first && word[63:54] == 10'd0;

    if (!emit) begin
      words_left_next = words_left;
    end else if (word_first) begin
      words_left_next = budget - 1'b1;
    end else begin
      words_left_next = words_left - 1'b1;
    end

    // The ending precinct's last data word leaves now, or left before its
    // last field, which was then empty.
    data_end = emit_data && boundary_valid && boundary_words == 2'd1;
    empty_end = precinct_ends && fill_next == 8'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
      fill <= '0;
      boundary_valid <= 1'b0;
      boundary_words <= '0;
      pad_active <= 1'b0;
      words_left <= '0;
    end else begin
      buffer <= buffer_next;
      fill <= fill_next;
      words_left <= words_left_next;

      if (precinct_ends && fill_next != 8'd0) begin
        boundary_valid <= 1'b1;
        boundary_words <= fill_next[7:6];
      end else if (data_end) begin
        boundary_valid <= 1'b0;
      end else if (emit_data && boundary_valid) begin
        boundary_words <= boundary_words - 1'b1;
      end

      if ((data_end || empty_end) && words_left_next != '0) begin
        pad_active <= 1'b1;
      end else if (emit_pad && word_last) begin
        pad_active <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTER AND SKID
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_user;
  logic        take;

  assign space = !skid_valid;
  assign take = m_cs_tvalid && m_cs_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_cs_tvalid <= 1'b0;
      m_cs_tlast <= 1'b0;
      m_cs_tuser <= 1'b0;
      skid_valid <= 1'b0;
      precinct_done <= 1'b0;
    end else begin
      if (emit && (!m_cs_tvalid || take)) begin
        m_cs_tvalid <= 1'b1;
        m_cs_tlast <= word_last;
        m_cs_tuser <= word_user;
      end else if (emit) begin
        skid_valid <= 1'b1;
      end else if (take) begin
        m_cs_tvalid <= skid_valid;
        m_cs_tlast <= skid_last;
        m_cs_tuser <= skid_user;
        skid_valid <= 1'b0;
      end

      precinct_done <= take && m_cs_tlast;
    end
  end

  // The skid takes every word sent, so m_cs_tready does not reach its enable.
  // It is read only while skid_valid is set, and no word is sent then.
  always_ff @(posedge clk) begin
    if (emit) begin
      skid_data <= word;
      skid_last <= word_last;
      skid_user <= word_user;
    end
    if (emit && (!m_cs_tvalid || take)) begin
      m_cs_tdata <= word;
    end else if (take) begin
      m_cs_tdata <= skid_data;
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  logic precinct_open;  // header sent, data not yet complete

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      precinct_open <= 1'b0;
    end else if (emit_data && word_first) begin
      precinct_open <= 1'b1;
    end else if (data_end || empty_end) begin
      precinct_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(emit_data && word_first && precinct_open))
        else $error("packer: precinct data runs past the budget of %0d words", budget);
      assert (!(precinct_ends && (boundary_valid || pad_active)))
        else $error("packer: a precinct ends while the one before is still being sent");
      assert (!(emit_pad && word_first))
        else $error("packer: padding before a header");
    end
  end
`endif

endmodule
