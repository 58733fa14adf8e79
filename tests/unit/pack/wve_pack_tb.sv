// Unit bench of the packer and the precinct buffer against the reference model's codestream.
`timescale 1ns / 1ps

module wve_pack_tb;
  import wve_pkg::*;

  localparam int MAX_FRAMES = 4;
  localparam int MAX_PRECINCTS = 16;
  localparam int GROUPS_PER_PRECINCT = COMPONENTS * GROUPS_PER_COMPONENT;
  localparam int MAX_WORDS = MAX_PRECINCTS * BUDGET_MAX;
  localparam longint TIMEOUT_CYCLES = 64'd200_000;

  // CLOCK AND RESET
  logic   clk = 1'b0;
  logic   rst_n = 1'b1;
  longint cycle = 0;

  always #4.5 clk = ~clk;

  // The reset must fall after time 0. A gated bank sees no clock edge in
  // reset, so it is reset only by that edge.
  initial #1 rst_n = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // SETTINGS
  string  case_folder;
  int     seed = 1;
  int     stall_percent = 0;       // chance that m_cs_tready starts a stall in a cycle
  int     stall_burst = 1;         // longest stall
  int     fill_gap_percent = 0;    // chance of an idle cycle on a write port
  int     decision_delay = 0;      // longest wait from a full precinct to its decision
  int     decision_period = 0;     // shortest time between decisions, 3,300 at 1080p60
  int     contract_stall = 0;      // cycles of stall before the last word of each precinct
  int     reset_words = 0;         // words sent before a reset in mid-traffic, 0 for none
  bit     early_fill = 1'b0;       // fill once the precinct before is started, so the buffer checks fire

  // CASE
  int                   frames;
  int                   frame_precincts [MAX_FRAMES];
  int                   frame_budget [MAX_FRAMES];
  int                   total_precincts;
  logic [GROUP_BITS-1:0] group_memory [MAX_PRECINCTS * GROUPS_PER_PRECINCT];
  logic [11:0]          decision_memory [MAX_PRECINCTS];
  logic [63:0]          expected_memory [MAX_WORDS];
  int                   precinct_frame [MAX_PRECINCTS];
  int                   precinct_index [MAX_PRECINCTS];
  int                   precinct_word_base [MAX_PRECINCTS];

  // DUT
  logic                                 cfg_load = 1'b0;
  logic [BUDGET_BITS-1:0]               cfg_budget = '0;
  logic [BANDS-1:0][GAIN_BITS-1:0]      cfg_gain = '0;
  logic [BANDS-1:0][PRIORITY_BITS-1:0]  cfg_priority = '0;
  logic                                 decision_valid = 1'b0;
  logic [QUANT_BITS-1:0]                decision_q = '0;
  logic [REFINE_BITS-1:0]               decision_r = '0;
  logic [COMPONENTS-1:0]                wr_valid = '0;
  logic [COMPONENTS-1:0][1:0]           wr_bank = '0;
  logic [COMPONENTS-1:0][9:0]           wr_addr = '0;
  logic [COMPONENTS-1:0][GROUP_BITS-1:0] wr_data = '0;
  logic                                 rd_valid;
  logic [1:0]                           rd_bank;
  logic [9:0]                           rd_addr;
  logic [GROUP_BITS-1:0]                rd_data;
  logic                                 yc_done;
  logic                                 precinct_done;
  logic [63:0]                          m_cs_tdata;
  logic                                 m_cs_tvalid;
  logic                                 m_cs_tready = 1'b0;
  logic                                 m_cs_tlast;
  logic                                 m_cs_tuser;

  wve_pbuf u_pbuf (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(1'b0),
    .wr_valid (wr_valid),
    .wr_bank  (wr_bank),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_valid (rd_valid),
    .rd_bank  (rd_bank),
    .rd_addr  (rd_addr),
    .rd_data  (rd_data),
    .bist     ('0),
    .bist_mismatch()
  );

  wve_pack u_pack (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cfg_load       (cfg_load),
    .cfg_budget     (cfg_budget),
    .cfg_gain       (cfg_gain),
    .cfg_priority   (cfg_priority),
    .decision_valid (decision_valid),
    .decision_q     (decision_q),
    .decision_r     (decision_r),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .yc_done        (yc_done),
    .precinct_done  (precinct_done),
    .m_cs_tdata     (m_cs_tdata),
    .m_cs_tvalid    (m_cs_tvalid),
    .m_cs_tready    (m_cs_tready),
    .m_cs_tlast     (m_cs_tlast),
    .m_cs_tuser     (m_cs_tuser)
  );

  // CASE FILES
  task automatic read_case();
    int file;
    int gains [BANDS];
    int priorities [BANDS];
    int word_base;

    file = $fopen({case_folder, "/config.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/config.txt", case_folder);
    end
    void'($fscanf(file, "%d", frames));
    if (frames < 1 || frames > MAX_FRAMES) begin
      $fatal(1, "config.txt: %0d frames", frames);
    end
    total_precincts = 0;
    word_base = 0;
    for (int frame = 0; frame < frames; frame++) begin
      void'($fscanf(file, "%d", frame_precincts[frame]));
      void'($fscanf(file, "%d", frame_budget[frame]));
      for (int index = 0; index < frame_precincts[frame]; index++) begin
        precinct_frame[total_precincts] = frame;
        precinct_index[total_precincts] = index;
        precinct_word_base[total_precincts] = word_base;
        word_base += frame_budget[frame];
        total_precincts++;
      end
    end
    if (total_precincts > MAX_PRECINCTS) begin
      $fatal(1, "config.txt: %0d precincts", total_precincts);
    end
    for (int band = 0; band < BANDS; band++) begin
      void'($fscanf(file, "%d", gains[band]));
    end
    for (int band = 0; band < BANDS; band++) begin
      if ($fscanf(file, "%d", priorities[band]) != 1) begin
        $fatal(1, "config.txt is short");
      end
    end
    $fclose(file);

    for (int band = 0; band < BANDS; band++) begin
      cfg_gain[band] = GAIN_BITS'(gains[band]);
      cfg_priority[band] = PRIORITY_BITS'(priorities[band]);
    end
    $readmemh({case_folder, "/groups.hex"}, group_memory);
    $readmemh({case_folder, "/decisions.hex"}, decision_memory);
    $readmemh({case_folder, "/expected.hex"}, expected_memory);
  endtask

  // PROGRESS
  int     decision_count = 0;
  int     out_precinct = 0;            // precinct and word of the next codestream word
  int     out_word = 0;
  int     yc_count = 0;
  int     done_count = 0;
  int     read_count = 0;
  longint decision_cycle [MAX_PRECINCTS];
  longint first_read_cycle [MAX_PRECINCTS];
  longint last_read_cycle [MAX_PRECINCTS];
  longint yc_cycle [MAX_PRECINCTS];
  longint done_cycle [MAX_PRECINCTS];

  always @(posedge clk) begin
    if (rst_n) begin
      if (decision_valid) begin
        decision_cycle[decision_count] = cycle;
        decision_count++;
      end
      if (yc_done) begin
        yc_cycle[yc_count] = cycle;
        yc_count++;
      end
      if (precinct_done) begin
        done_cycle[done_count] = cycle;
        done_count++;
      end
      if (rd_valid) begin
        if (read_count % GROUPS_PER_PRECINCT == 0) begin
          first_read_cycle[read_count / GROUPS_PER_PRECINCT] = cycle;
        end
        if (read_count % GROUPS_PER_PRECINCT == GROUPS_PER_PRECINCT - 1) begin
          last_read_cycle[read_count / GROUPS_PER_PRECINCT] = cycle;
        end
        read_count++;
      end
    end
  end

  // PRECINCT BUFFER FILL AND DECISIONS
  task automatic fill_component(int precinct, int component);
    int bank;
    bank = (3 * precinct_index[precinct] + component) % 4;
    for (int address = 0; address < GROUPS_PER_COMPONENT; address++) begin
      while ($urandom_range(99) < fill_gap_percent) begin
        @(posedge clk);
      end
      wr_valid[component] <= 1'b1;
      wr_bank[component] <= 2'(bank);
      wr_addr[component] <= 10'(address);
      wr_data[component] <= group_memory[precinct * GROUPS_PER_PRECINCT
                                         + component * GROUPS_PER_COMPONENT + address];
      @(posedge clk);
      wr_valid[component] <= 1'b0;
    end
  endtask

  task automatic run_frames();
    int precinct;
    precinct = 0;
    for (int frame = 0; frame < frames; frame++) begin
      while (done_count < precinct) begin
        @(posedge clk);
      end
      cfg_budget <= BUDGET_BITS'(frame_budget[frame]);
      cfg_load <= 1'b1;
      @(posedge clk);
      cfg_load <= 1'b0;

      for (int index = 0; index < frame_precincts[frame]; index++) begin
        // Precinct k+1 overwrites Y and Cb of precinct k.
        while (index > 0 && !early_fill && yc_count < precinct) begin
          @(posedge clk);
        end
        while (index > 0 && early_fill && read_count <= (precinct - 1) * GROUPS_PER_PRECINCT) begin
          @(posedge clk);
        end
        fork
          fill_component(precinct, 0);
          fill_component(precinct, 1);
          fill_component(precinct, 2);
        join
        repeat ($urandom_range(decision_delay)) begin
          @(posedge clk);
        end
        while (precinct > 0 && cycle < decision_cycle[precinct - 1] + longint'(decision_period)) begin
          @(posedge clk);
        end
        decision_valid <= 1'b1;
        decision_q <= decision_memory[precinct][8:5];
        decision_r <= decision_memory[precinct][4:0];
        @(posedge clk);
        // Q and R count only with decision_valid, so they change while it is
        // low to catch a bank that loads them in other cycles.
        decision_valid <= 1'b0;
        decision_q <= QUANT_BITS'($urandom);
        decision_r <= REFINE_BITS'($urandom);
        precinct++;
      end
    end
  endtask

  // FRAMER
  // A contract stall holds the last word of each precinct for the whole
  // allowance, the latest point at which the framer may spend it.
  int stall_left = 0;
  int contract_precinct = -1;

  always @(posedge clk) begin
    if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      m_cs_tready <= 1'b0;
    end else if (contract_stall > 0 && out_precinct < total_precincts && out_precinct != contract_precinct
                 && out_word == frame_budget[precinct_frame[out_precinct]] - 1) begin
      contract_precinct <= out_precinct;
      stall_left <= contract_stall - 1;
      m_cs_tready <= 1'b0;
    end else if ($urandom_range(99) < stall_percent) begin
      stall_left <= $urandom_range(stall_burst) - 1;
      m_cs_tready <= 1'b0;
    end else begin
      m_cs_tready <= 1'b1;
    end
  end

  // CODESTREAM CHECK
  int          words_seen = 0;
  int          errors = 0;
  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  logic        held_last;
  logic        held_user;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({m_cs_tvalid, yc_done, precinct_done, rd_valid})) begin
        fail("control output unknown");
      end

      if (held_valid && !(m_cs_tvalid === 1'b1 && m_cs_tdata === held_data && m_cs_tlast === held_last
                          && m_cs_tuser === held_user)) begin
        fail("m_cs changed while tready was low");
      end
      held_valid <= m_cs_tvalid && !m_cs_tready;
      held_data <= m_cs_tdata;
      held_last <= m_cs_tlast;
      held_user <= m_cs_tuser;

      if (m_cs_tvalid && m_cs_tready) begin
        if (out_precinct >= total_precincts) begin
          fail($sformatf("word %016x after the last precinct", m_cs_tdata));
        end else begin
          automatic int budget = frame_budget[precinct_frame[out_precinct]];
          automatic logic [63:0] expected = expected_memory[precinct_word_base[out_precinct] + out_word];
          automatic logic last = out_word == budget - 1;
          automatic logic user = out_word == 0 && precinct_index[out_precinct] == 0;
          if (m_cs_tdata !== expected || m_cs_tlast !== last || m_cs_tuser !== user) begin
            fail($sformatf("precinct %0d word %0d: %016x last %b user %b, expected %016x last %b user %b",
                           out_precinct, out_word, m_cs_tdata, m_cs_tlast, m_cs_tuser,
                           expected, last, user));
          end
          words_seen++;
          if (last) begin
            out_word = 0;
            out_precinct++;
          end else begin
            out_word++;
          end
        end
      end
    end
  end

  // MEASUREMENTS
  task automatic report();
    longint latency_sum = 0;
    longint latency_max = 0;
    longint latency_min = 64'h7fffffff;
    longint span_max = 0;
    longint yc_max = 0;
    longint gap_max = 0;
    for (int precinct = 0; precinct < total_precincts; precinct++) begin
      automatic longint latency = done_cycle[precinct] - decision_cycle[precinct];
      automatic longint span = last_read_cycle[precinct] - first_read_cycle[precinct] + 1;
      automatic longint to_yc = yc_cycle[precinct] - decision_cycle[precinct];
      $display("precinct %0d: decision to last word %0d cycles, reads over %0d cycles, decision to yc_done %0d",
               precinct, latency, span, to_yc);
      latency_sum += latency;
      latency_max = latency > latency_max ? latency : latency_max;
      latency_min = latency < latency_min ? latency : latency_min;
      span_max = span > span_max ? span : span_max;
      yc_max = to_yc > yc_max ? to_yc : yc_max;
      if (precinct > 0 && precinct_index[precinct] > 0) begin
        automatic longint gap = done_cycle[precinct] - done_cycle[precinct - 1];
        gap_max = gap > gap_max ? gap : gap_max;
      end
    end
    $display("summary: decision to last word min %0d mean %0d max %0d, longest read span %0d,",
             latency_min, latency_sum / total_precincts, latency_max, span_max,
             " decision to yc_done max %0d, longest interval between precincts %0d", yc_max, gap_max);
  endtask

  task automatic restart();
    decision_count = 0;
    yc_count = 0;
    done_count = 0;
    read_count = 0;
    out_precinct = 0;
    out_word = 0;
    words_seen = 0;
    held_valid = 1'b0;
    stall_left = 0;
    contract_precinct = -1;
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("case=%s", case_folder)) begin
      $fatal(1, "no +case=FOLDER");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("burst=%d", stall_burst));
    void'($value$plusargs("gap=%d", fill_gap_percent));
    void'($value$plusargs("delay=%d", decision_delay));
    void'($value$plusargs("period=%d", decision_period));
    void'($value$plusargs("contract=%d", contract_stall));
    void'($value$plusargs("reset=%d", reset_words));
    early_fill = $test$plusargs("early_fill");
    void'($urandom(seed));
    read_case();

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // The case runs again from its start after a reset between clock
    // edges, and its first frame starts in the first cycle out of reset.
    if (reset_words > 0) begin
      fork
        run_frames();
        begin
          while (words_seen < reset_words && cycle < TIMEOUT_CYCLES) begin
            @(posedge clk);
          end
        end
      join_any
      disable fork;
      #2.0;
      rst_n = 1'b0;
      #1.0;
      if (m_cs_tvalid !== 1'b0 || rd_valid !== 1'b0) begin
        fail("m_cs_tvalid or rd_valid high in reset");
      end
      $display("reset after %0d words, in precinct %0d", words_seen, out_precinct);
      wr_valid <= '0;
      decision_valid <= 1'b0;
      cfg_load <= 1'b0;
      repeat (3) @(posedge clk);
      restart();
      rst_n <= 1'b1;
    end

    fork
      run_frames();
      begin
        while (done_count < total_precincts && cycle < TIMEOUT_CYCLES) begin
          @(posedge clk);
        end
      end
    join_any
    while (done_count < total_precincts && cycle < TIMEOUT_CYCLES) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (done_count < total_precincts) begin
      fail($sformatf("time-out with %0d of %0d precincts sent", done_count, total_precincts));
    end
    if (words_seen != precinct_word_base[total_precincts - 1] + frame_budget[frames - 1]) begin
      fail($sformatf("%0d words sent", words_seen));
    end
    if (errors == 0) begin
      report();
    end
    $display("wve_pack_tb: %s, %0d precincts, %0d words, %0d errors",
             errors == 0 ? "PASS" : "FAIL", total_precincts, words_seen, errors);
    if (errors != 0) begin
      $fatal(1, "codestream differs from the model");
    end
    $finish;
  end

endmodule
