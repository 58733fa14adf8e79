`timescale 1ns/1ps

module color_vlift_tb;
  import wve_pkg::*;

  localparam int MAX_BEATS = 1 << 21;
  localparam int MAX_ROWS = 1 << 20;
  localparam int MAX_FRAMES = 64;
  localparam int VL_LATENCY = 10;
  localparam int LAST_BEAT = BEATS_PER_LINE - 1;
  localparam int CUT_DRAIN = 32;         // least cycles from an early start of frame or its flush to idle
  localparam int IDLE_GRACE = 8;         // further cycles in which the frame must end

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic port_rst_n = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  wve_reset_sync u_reset (
    .clk         (clk),
    .reset_n     (port_rst_n),
    .test_mode   (1'b0),
    .sync_reset_n(rst_n)
  );

  // UNITS
  logic [47:0]          s_pix_tdata = '0;
  logic                 s_pix_tvalid = 1'b0;
  logic                 s_pix_tready;
  logic                 s_pix_tuser = 1'b0;
  logic                 s_pix_tlast = 1'b0;
  logic                 cfg_enable = 1'b1;
  logic [10:0]          cfg_height = 11'd1080;
  logic                 cfg_load;
  logic                 cfg_cut;
  logic [10:1]          cut_lines;
  logic                 frame_busy;
  logic                 err_line_length;
  logic                 err_start_of_frame;
  logic                 yc_done = 1'b0;
  logic                 precinct_done = 1'b0;
  logic                 pix_valid;
  logic                 pix_flush;
  logic [9:0]           pix_beat;
  logic [10:0]          pix_line;
  logic [1:0][2:0][9:0] pix_data;
  logic                 lift_clk;
  logic                 vl_valid;
  logic                 vl_first;
  logic                 vl_last;
  logic [1:0][2:0][9:0] vl_low;
  logic [1:0][2:0][9:0] vl_high;

  wve_color u_color (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .s_pix_tdata       (s_pix_tdata),
    .s_pix_tvalid      (s_pix_tvalid),
    .s_pix_tready      (s_pix_tready),
    .s_pix_tuser       (s_pix_tuser),
    .s_pix_tlast       (s_pix_tlast),
    .cfg_enable        (cfg_enable),
    .cfg_height        (cfg_height),
    .cfg_load          (cfg_load),
    .cfg_cut           (cfg_cut),
    .cut_lines         (cut_lines),
    .frame_busy        (frame_busy),
    .err_line_length   (err_line_length),
    .err_start_of_frame(err_start_of_frame),
    .yc_done           (yc_done),
    .precinct_done     (precinct_done),
    .pix_valid         (pix_valid),
    .pix_flush         (pix_flush),
    .pix_beat          (pix_beat),
    .pix_line          (pix_line),
    .pix_data          (pix_data)
  );

  wve_clock_gate u_gate (
    .clk        (clk),
    .enable     (frame_busy),
    .test_enable(1'b0),
    .gated_clk  (lift_clk)
  );

  wve_vlift u_vlift (
    .clk      (lift_clk),
    .sram_clk (clk),
    .rst_n    (rst_n),
    .test_mode(1'b0),
    .pix_valid(pix_valid),
    .pix_flush(pix_flush),
    .pix_beat (pix_beat),
    .pix_line (pix_line),
    .pix_data (pix_data),
    .vl_valid (vl_valid),
    .vl_first (vl_first),
    .vl_last  (vl_last),
    .vl_low   (vl_low),
    .vl_high  (vl_high),
    .bist     ('0),
    .bist_mismatch()
  );

  // SETTINGS AND VECTORS
  string        vectors;
  int unsigned  seed = 1;
  int           gap_percent = 0;
  int           hold_cycles = 0;
  int           hold_spread = 64;
  int           error_permille = 0;
  int           junk_beats = 0;
  int           reset_frame = -1;
  int           reset_beat = 0;
  int           expect_hold = 0;

  logic [47:0]  input_beats [MAX_BEATS];
  logic [59:0]  pix_expected [MAX_BEATS];
  logic [119:0] vl_expected [MAX_ROWS];
  int           frame_count;
  int           heights [MAX_FRAMES];
  int           cut_line [MAX_FRAMES];       // -1 for a frame that runs whole
  int           cut_beat [MAX_FRAMES];
  int           precincts [MAX_FRAMES];
  int           beat_base [MAX_FRAMES];
  int           row_base [MAX_FRAMES];
  int           total_rows;

  int           failures = 0;
  int           cycle = 0;

  typedef enum {DRIVE_JUNK, DRIVE_DISABLED, DRIVE_FRAME, DRIVE_DONE} drive_t;

  drive_t       drive;
  int           drive_frame = 0;
  int           drive_beat = 0;
  int           junk_left;
  int unsigned  drive_random;
  int unsigned  packer_random;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("MISMATCH at cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned value;

    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  initial begin
    int file;
    int read;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "BENCH FAIL: no +vectors=DIR");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("hold=%d", hold_cycles));
    void'($value$plusargs("spread=%d", hold_spread));
    void'($value$plusargs("errors=%d", error_permille));
    void'($value$plusargs("junk=%d", junk_beats));
    void'($value$plusargs("reset_frame=%d", reset_frame));
    void'($value$plusargs("reset_beat=%d", reset_beat));
    void'($value$plusargs("expect_hold=%d", expect_hold));
    if (seed == 0) begin
      seed = 1;
    end
    drive = junk_beats > 0 ? DRIVE_JUNK : DRIVE_FRAME;
    junk_left = junk_beats;
    drive_random = 32'h9e3779b9 ^ seed;
    packer_random = 32'h85ebca6b ^ (seed * 7);

    file = $fopen({vectors, "/frames.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "BENCH FAIL: cannot open %s/frames.txt", vectors);
    end
    read = $fscanf(file, "%d", frame_count);
    if (read != 1 || frame_count < 1 || frame_count > MAX_FRAMES) begin
      $fatal(1, "BENCH FAIL: bad frame count");
    end
    total_rows = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      read = $fscanf(file, "%d %d %d", heights[frame], cut_line[frame], cut_beat[frame]);
      if (read != 3) begin
        $fatal(1, "BENCH FAIL: bad height or cut of frame %0d", frame);
      end
      precincts[frame] = cut_line[frame] < 0 ? heights[frame] / 2 : cut_line[frame] / 2;
      beat_base[frame] = frame == 0 ? 0 : beat_base[frame-1] + heights[frame-1] * BEATS_PER_LINE;
      row_base[frame] = total_rows;
      total_rows += precincts[frame] * BEATS_PER_LINE;
    end
    $fclose(file);
    $readmemh({vectors, "/input.hex"}, input_beats);
    $readmemh({vectors, "/pix.hex"}, pix_expected);
    $readmemh({vectors, "/vl.hex"}, vl_expected);
    $display("bench: %0d frames, %0d rows, seed %0d, gap %0d%%, hold %0d, errors %0d per mille",
             frame_count, total_rows, seed, gap_percent, hold_cycles, error_permille);
  end

  // CYCLE COUNT AND RESET
  logic        reset_pending = 1'b0;
  int          reset_count = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    repeat (4) @(posedge clk);
    port_rst_n <= 1'b1;
  end

  // Mid-frame reset, asserted between edges as a port reset can be
  always @(posedge clk) begin
    if (reset_pending) begin
      reset_pending <= 1'b0;
      reset_count <= reset_count + 1;
      #3;
      port_rst_n = 1'b0;
      repeat (3) @(posedge clk);
      port_rst_n <= 1'b1;
    end
  end

  // PIXEL DRIVER
  task automatic offer_start();
    s_pix_tvalid <= 1'b1;
    s_pix_tdata <= input_beats[beat_base[drive_frame]];
    s_pix_tuser <= 1'b1;
    s_pix_tlast <= 1'b0;
    cfg_enable <= 1'b1;
  endtask

  function automatic bit cut_here(input int frame, input int beat);
    return cut_line[frame] >= 0 && beat == cut_line[frame] * BEATS_PER_LINE + cut_beat[frame];
  endfunction

  task automatic offer_next();
    int unsigned draw;
    logic [63:0] junk;

    drive_random = xorshift(drive_random);
    draw = drive_random;
    if (int'(draw % 100) < gap_percent) begin
      s_pix_tvalid <= 1'b0;
      return;
    end
    case (drive)
      DRIVE_JUNK: begin
        junk = {xorshift(draw), xorshift(~draw)};
        s_pix_tvalid <= 1'b1;
        s_pix_tdata <= junk[47:0];
        s_pix_tuser <= 1'b0;
        s_pix_tlast <= draw[20];
        cfg_enable <= 1'b1;
      end
      DRIVE_DISABLED: begin
        s_pix_tvalid <= 1'b1;
        s_pix_tdata <= '0;
        s_pix_tuser <= 1'b1;
        s_pix_tlast <= 1'b0;
        cfg_enable <= 1'b0;
      end
      DRIVE_FRAME: begin
        // The early start of frame is the first beat of another frame, so its tlast is low.
        s_pix_tvalid <= 1'b1;
        s_pix_tdata <= input_beats[beat_base[drive_frame] + drive_beat];
        s_pix_tuser <= drive_beat == 0 || cut_here(drive_frame, drive_beat);
        s_pix_tlast <= drive_beat % BEATS_PER_LINE == LAST_BEAT && !cut_here(drive_frame, drive_beat);
        cfg_enable <= 1'b1;
        if (drive_beat != 0 && !cut_here(drive_frame, drive_beat) && int'((draw >> 8) % 1000) < error_permille) begin
          s_pix_tlast <= drive_beat % BEATS_PER_LINE != LAST_BEAT;
        end
      end
      default: begin
        s_pix_tvalid <= 1'b0;
      end
    endcase
  endtask

  task automatic advance();
    case (drive)
      DRIVE_JUNK: begin
        junk_left = junk_left - 1;
        if (junk_left <= 0) begin
          drive = DRIVE_DISABLED;
        end
      end
      DRIVE_DISABLED: begin
        drive = DRIVE_FRAME;
      end
      DRIVE_FRAME: begin
        if (drive_frame == reset_frame && drive_beat + 1 == reset_beat && reset_count == 0) begin
          reset_pending <= 1'b1;
        end
        drive_beat = drive_beat + 1;
        if (drive_beat == heights[drive_frame] * BEATS_PER_LINE) begin
          drive_beat = 0;
          drive_frame = drive_frame + 1;
          junk_left = junk_beats;
          if (drive_frame == frame_count) begin
            drive = DRIVE_DONE;
          end else begin
            drive = junk_beats > 0 ? DRIVE_JUNK : DRIVE_FRAME;
          end
        end
      end
      default: begin
      end
    endcase
  endtask

  always @(posedge clk) begin
    if (cycle > 2 && !rst_n) begin
      // A reset drops the frame, which is sent again with its start offered
      // through the reset and taken in the first cycle after it
      if (drive != DRIVE_DONE && cycle > 10) begin
        drive = DRIVE_FRAME;
        drive_beat = 0;
        offer_start();
      end
    end else if (cycle > 2 && !(s_pix_tvalid && !s_pix_tready)) begin
      if (s_pix_tvalid) begin
        advance();
      end
      offer_next();
    end
  end

  // CONFIGURATION COPY
  always @(posedge clk) begin
    if (cfg_load) begin
      cfg_height <= 11'(heights[drive_frame]);
    end else if (cfg_cut) begin
      cfg_height <= {cut_lines, 1'b0};
    end
  end

  // PACKER STAND-IN
  // yc_done of a precinct follows its last row beat by hold_cycles plus a
  // random spread, and precinct_done follows yc_done, both in order.
  int          yc_times [$];
  int          done_times [$];
  int          last_yc_time = 0;
  int          last_done_time = 0;

  always @(posedge clk) begin
    if (cycle < 3 || !rst_n) begin
      yc_times.delete();
      done_times.delete();
      last_yc_time = 0;
      last_done_time = 0;
      yc_done <= 1'b0;
      precinct_done <= 1'b0;
    end else begin
      if (vl_valid && vl_last) begin
        int yc_time;
        int done_time;

        packer_random = xorshift(packer_random);
        yc_time = cycle + hold_cycles + 1 + int'(packer_random % (hold_spread + 1));
        if (yc_time <= last_yc_time) begin
          yc_time = last_yc_time + 1;
        end
        packer_random = xorshift(packer_random);
        done_time = yc_time + 1 + int'(packer_random % 300);
        if (done_time <= last_done_time) begin
          done_time = last_done_time + 1;
        end
        last_yc_time = yc_time;
        last_done_time = done_time;
        yc_times.push_back(yc_time);
        done_times.push_back(done_time);
      end
      yc_done <= yc_times.size() > 0 && yc_times[0] <= cycle;
      if (yc_times.size() > 0 && yc_times[0] <= cycle) begin
        void'(yc_times.pop_front());
      end
      precinct_done <= done_times.size() > 0 && done_times[0] <= cycle;
      if (done_times.size() > 0 && done_times[0] <= cycle) begin
        void'(done_times.pop_front());
      end
    end
  end

  // HANDSHAKE AND FRAMING MODEL
  typedef enum {MODEL_IDLE, MODEL_LINES, MODEL_AFTER} model_t;

  model_t model = MODEL_IDLE;
  int     model_beat;
  int     model_line;
  int     model_height;
  int     model_yc;
  int     model_done;
  logic   expect_line_length = 1'b0;
  logic   expect_start_of_frame = 1'b0;
  int     line_holds = 0;
  int     line_hold_cycles = 0;
  int     error_pulses = 0;
  int     frames_started = 0;
  int     frames_ended = 0;
  int     cuts_taken = 0;
  int     cut_pulses = 0;
  logic   was_holding = 1'b0;
  logic   model_cut = 1'b0;
  logic   model_flushes = 1'b0;
  int     cut_cycle = 0;
  int     flush_end = -1;                // cycle of the frame's last flush beat
  int     done_cycle = -1;               // cycle in which the frame's last precinct_done came

  // A frame may end from the cycle after its last precinct_done. A cut frame ends no sooner than
  // CUT_DRAIN cycles after the early beat or, where it has one, its flush, so that the lifting
  // pipeline empties first. A whole frame may hold the same drain after its flush. Every frame
  // must end by the cycle after its last precinct_done or by the end of the drain plus
  // IDLE_GRACE, whichever is later.
  function automatic bit end_allowed();
    int drain_start;
    if (done_cycle < 0 || cycle <= done_cycle) return 1'b0;
    if (model_flushes && flush_end < 0) return 1'b0;
    drain_start = model_flushes ? flush_end : cut_cycle;
    return !model_cut || cycle >= drain_start + CUT_DRAIN;
  endfunction

  function automatic int end_deadline();
    int drain_start;
    drain_start = model_flushes ? flush_end : cut_cycle;
    return done_cycle + 1 > drain_start + CUT_DRAIN + IDLE_GRACE ? done_cycle + 1 : drain_start + CUT_DRAIN + IDLE_GRACE;
  endfunction

  always @(posedge clk) begin
    logic expect_ready;
    logic take;
    logic expect_load;
    logic cut;
    model_t state;

    if (cycle < 3) begin
      model <= MODEL_IDLE;
    end else if (!rst_n) begin
      if (s_pix_tready !== 1'b0) begin
        fail("s_pix_tready high in reset");
      end
      if (frame_busy !== 1'b0 || cfg_load !== 1'b0) begin
        fail("frame_busy or cfg_load high in reset");
      end
      model <= MODEL_IDLE;
      expect_line_length <= 1'b0;
      expect_start_of_frame <= 1'b0;
      was_holding <= 1'b0;
    end else begin

      // End of a frame, taken at the cycle where frame_busy falls within its window
      state = model;
      if (model == MODEL_AFTER && end_allowed()) begin
        if (frame_busy === 1'b0) begin
          state = MODEL_IDLE;
        end else if (cycle >= end_deadline()) begin
          fail($sformatf("frame_busy still high %0d cycles after the last precinct_done and %0d after the %s",
                         cycle - done_cycle, cycle - (model_flushes ? flush_end : cut_cycle),
                         model_flushes ? "flush" : "early start of frame"));
          state = MODEL_IDLE;
        end
        if (state == MODEL_IDLE) begin
          model <= MODEL_IDLE;
          $display("bench: frame ended at cycle %0d", cycle);
          frames_ended <= frames_ended + 1;
        end
      end

      unique case (state)
        MODEL_IDLE: expect_ready = 1'b1;
        MODEL_LINES: expect_ready = model_beat != 0 || model_line % 2 == 1 || model_line < 4
                                    || model_yc >= model_line / 2 - 1;
        default: expect_ready = 1'b0;
      endcase
      if (s_pix_tready !== expect_ready) begin
        fail($sformatf("s_pix_tready %b, expected %b (line %0d beat %0d, %0d yc_done)",
                       s_pix_tready, expect_ready, model_line, model_beat, model_yc));
      end
      if (frame_busy !== (state != MODEL_IDLE)) begin
        fail($sformatf("frame_busy %b in model state %s", frame_busy, state.name()));
      end
      if (err_line_length !== expect_line_length || err_start_of_frame !== expect_start_of_frame) begin
        fail($sformatf("error pulses %b %b, expected %b %b", err_line_length, err_start_of_frame,
                       expect_line_length, expect_start_of_frame));
      end
      error_pulses <= error_pulses + int'(err_line_length) + int'(err_start_of_frame);

      if (state == MODEL_LINES && !expect_ready) begin
        line_hold_cycles <= line_hold_cycles + 1;
        if (!was_holding) begin
          line_holds <= line_holds + 1;
        end
      end
      was_holding <= state == MODEL_LINES && !expect_ready;

      take = s_pix_tvalid && s_pix_tready;
      expect_load = state == MODEL_IDLE && take && s_pix_tuser && cfg_enable;
      cut = state == MODEL_LINES && take && s_pix_tuser;
      if (cfg_load !== expect_load) begin
        fail($sformatf("cfg_load %b, expected %b", cfg_load, expect_load));
      end

      // cfg_cut marks the cycle that takes the early beat, as cfg_load marks a start of frame,
      // with the line pairs that the frame keeps
      if (cfg_cut !== cut) begin
        fail($sformatf("cfg_cut %b, expected %b", cfg_cut, cut));
      end else if (cut && int'(cut_lines) != model_line / 2) begin
        fail($sformatf("cut_lines %0d, expected %0d", cut_lines, model_line / 2));
      end
      cut_pulses += int'(cfg_cut === 1'b1);
      expect_line_length <= (expect_load || (state == MODEL_LINES && take && !cut))
                            && s_pix_tlast != (state == MODEL_LINES && model_beat == LAST_BEAT);
      expect_start_of_frame <= cut;

      model_yc = model_yc + int'(yc_done);
      model_done = model_done + int'(precinct_done);
      unique case (state)
        MODEL_IDLE: begin
          if (expect_load) begin
            model <= MODEL_LINES;
            model_beat = 1;
            model_line = 0;
            model_yc = 0;
            model_done = 0;
            model_cut = 1'b0;
            model_flushes = 1'b1;
            flush_end = -1;
            done_cycle = -1;
            model_height = heights[drive_frame];
            frames_started <= frames_started + 1;
            $display("bench: frame of %0d lines started at cycle %0d", model_height, cycle);
          end
        end
        MODEL_LINES: begin
          if (cut) begin
            // The frame keeps the precincts of its whole line pairs
            cuts_taken++;
            model_height = 2 * (model_line / 2);
            model_cut = 1'b1;
            model_flushes = model_line >= 2 && model_line % 2 == 0;
            cut_cycle = cycle;
            model <= MODEL_AFTER;
            $display("bench: early start of frame at line %0d beat %0d, cycle %0d", model_line, model_beat, cycle);
          end else if (take) begin
            model_beat = model_beat + 1;
            if (model_beat == BEATS_PER_LINE) begin
              model_beat = 0;
              model_line = model_line + 1;
              if (model_line == model_height) begin
                model <= MODEL_AFTER;
              end
            end
          end
        end
        default: begin
          if (model_done == model_height / 2 && done_cycle < 0) begin
            done_cycle = cycle;
          end
        end
      endcase
    end
  end

  // SRAMS IDLE WITH THE GATED CLOCK
  always @(posedge clk) begin
    if (cycle > 2 && !frame_busy && u_vlift.memory_enable != 4'b0000) begin
      fail($sformatf("SRAM enables %b while no frame is busy", u_vlift.memory_enable));
    end
  end

  // PIX STREAM
  // A frame cut at an even line n from 2 on is completed by a flush of beats j to 959 tagged
  // line n, as a whole frame is by a flush of line H.
  int   pix_frame = 0;
  int   pix_index = 0;
  int   flush_count = 0;
  logic flush_before = 1'b0;
  int   pix_beats = 0;
  int   flush_beats = 0;

  function automatic int frame_beats(input int frame);
    return cut_line[frame] < 0 ? heights[frame] * BEATS_PER_LINE : cut_line[frame] * BEATS_PER_LINE + cut_beat[frame];
  endfunction

  function automatic bit frame_flushed(input int frame);
    return cut_line[frame] < 0 || (cut_line[frame] % 2 == 0 && cut_line[frame] >= 2);
  endfunction

  function automatic int flush_line(input int frame);
    return cut_line[frame] < 0 ? heights[frame] : cut_line[frame];
  endfunction

  function automatic int flush_first(input int frame);
    return cut_line[frame] < 0 ? 0 : cut_beat[frame];
  endfunction

  always @(posedge clk) begin
    flush_before <= pix_valid && pix_flush;
    if (cycle < 3 || !rst_n) begin
      pix_index <= 0;
      flush_count <= 0;
      pix_frame <= drive_frame;
    end else if (pix_valid) begin
      if (!pix_flush) begin
        if (pix_index >= frame_beats(pix_frame)) begin
          fail("pix beat beyond the frame");
        end else begin
          if (int'(pix_line) != pix_index / BEATS_PER_LINE || int'(pix_beat) != pix_index % BEATS_PER_LINE) begin
            fail($sformatf("pix line %0d beat %0d, expected index %0d", pix_line, pix_beat, pix_index));
          end
          if (pix_data !== pix_expected[beat_base[pix_frame] + pix_index]) begin
            fail($sformatf("pix_data %h, expected %h (frame %0d index %0d)", pix_data,
                           pix_expected[beat_base[pix_frame] + pix_index], pix_frame, pix_index));
          end
        end
        if (pix_index + 1 == frame_beats(pix_frame) && !frame_flushed(pix_frame)) begin
          pix_index <= 0;
          pix_frame <= pix_frame + 1;
        end else begin
          pix_index <= pix_index + 1;
        end
        pix_beats <= pix_beats + 1;
      end else begin
        if (pix_index != frame_beats(pix_frame) || !frame_flushed(pix_frame)) begin
          fail("flush before the last line or after a cut that keeps no line pair");
        end
        if (int'(pix_line) != flush_line(pix_frame) || int'(pix_beat) != flush_first(pix_frame) + flush_count) begin
          fail($sformatf("flush beat tagged line %0d beat %0d, expected line %0d beat %0d", pix_line, pix_beat,
                         flush_line(pix_frame), flush_first(pix_frame) + flush_count));
        end
        if (flush_count != 0 && !flush_before) begin
          fail("gap in the flush");
        end
        if (flush_count == 0 && model_yc < flush_line(pix_frame) / 2 - 1) begin
          fail("flush before the release of its precinct");
        end
        flush_beats <= flush_beats + 1;
        if (flush_first(pix_frame) + flush_count == LAST_BEAT) begin
          flush_end = cycle;
          flush_count <= 0;
          pix_index <= 0;
          pix_frame <= pix_frame + 1;
        end else begin
          flush_count <= flush_count + 1;
        end
      end
    end
  end

  // VL STREAM
  // A frame cut before two whole lines has no precinct and no rows.
  function automatic int next_row_frame(input int frame);
    int next;
    next = frame;
    while (next < frame_count && precincts[next] == 0) next++;
    return next;
  endfunction

  int                    row_frame = 0;
  int                    row_index = 0;
  int                    rows_seen = 0;
  logic [VL_LATENCY-1:0] emit_history = '0;

  always @(posedge clk) begin
    logic emit;

    emit = pix_valid && (pix_flush || (!pix_line[0] && pix_line != 11'd0));
    if (cycle < 3 || !rst_n) begin
      emit_history <= '0;
    end else begin
      emit_history <= {emit_history[VL_LATENCY-2:0], emit};
      if (vl_valid !== emit_history[VL_LATENCY-1]) begin
        fail($sformatf("vl_valid %b, expected %b from the pix stream", vl_valid, emit_history[VL_LATENCY-1]));
      end
    end
    if (cycle < 3 || !rst_n) begin
      row_index <= 0;
      row_frame <= next_row_frame(drive_frame);
    end else if (vl_valid) begin
      logic [119:0] expected;

      expected = vl_expected[row_base[row_frame] + row_index];
      if ({vl_low, vl_high} !== expected) begin
        fail($sformatf("vl low %h high %h, expected %h %h (frame %0d precinct %0d beat %0d)",
                       vl_low, vl_high, expected[119:60], expected[59:0], row_frame,
                       row_index / BEATS_PER_LINE, row_index % BEATS_PER_LINE));
      end
      if (vl_first !== (row_index % BEATS_PER_LINE == 0) || vl_last !== (row_index % BEATS_PER_LINE == LAST_BEAT)) begin
        fail($sformatf("vl_first %b vl_last %b at row beat %0d", vl_first, vl_last, row_index % BEATS_PER_LINE));
      end
      rows_seen <= rows_seen + 1;
      if (row_index + 1 == precincts[row_frame] * BEATS_PER_LINE) begin
        row_index <= 0;
        row_frame <= next_row_frame(row_frame + 1);
      end else begin
        row_index <= row_index + 1;
      end
    end
  end

  // END
  int watchdog;

  initial begin
    watchdog = 100000;
    #1;
    for (int frame = 0; frame < frame_count; frame++) begin
      watchdog += heights[frame] * BEATS_PER_LINE * (100 / (100 - gap_percent) + 2) + hold_cycles * heights[frame];
    end
    wait (drive == DRIVE_DONE && model == MODEL_IDLE && row_frame == frame_count);
    repeat (20) @(posedge clk);
    if (pix_frame != frame_count) begin
      fail($sformatf("%0d frames in the pix stream, expected %0d", pix_frame, frame_count));
    end
    if (frames_ended != frame_count) begin
      fail($sformatf("%0d frames ended, expected %0d", frames_ended, frame_count));
    end
    if (error_permille == 0 && error_pulses != cuts_taken) begin
      fail($sformatf("%0d error pulses for %0d early starts of frame and no other error", error_pulses, cuts_taken));
    end
    if (cut_pulses != cuts_taken) begin
      fail($sformatf("%0d cfg_cut pulses for %0d early starts of frame", cut_pulses, cuts_taken));
    end
    if (error_permille != 0 && error_pulses == 0) begin
      fail("no error pulse with injected errors");
    end
    if (expect_hold != 0 && line_holds == 0) begin
      fail("no line was held for the packer");
    end
    $display("bench: %0d cycles, %0d pix beats, %0d flush beats, %0d rows, %0d line holds over %0d cycles, %0d error pulses, %0d cuts, %0d resets",
             cycle, pix_beats, flush_beats, rows_seen, line_holds, line_hold_cycles, error_pulses, cuts_taken, reset_count);
    if (failures != 0) begin
      $display("BENCH FAIL: %0d mismatches", failures);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #1;
    wait (cycle > watchdog);
    $display("BENCH FAIL: watchdog at cycle %0d (driver %s, frame %0d, model %s)", cycle, drive.name(),
             drive_frame, model.name());
    $fatal(1);
  end

endmodule
