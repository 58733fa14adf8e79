// Unit testbench of horizontal lifting and grouping against reference vectors.
module tb_hlift_group;

  import wve_pkg::*;

  localparam int MAX_CYCLES = 262144;
  localparam int MAX_PRECINCTS = 32;
  localparam int STREAM = MAX_PRECINCTS * 960;   // coefficients of one band
  localparam logic [23:0] HIGH_PORT_BANDS = 24'h030303; // bands 0, 1, 8, 9, 16, 17

  // VECTORS
  logic [124:0] stimulus [MAX_CYCLES];            // reset, cfg_load, valid, first, last, low, high
  logic [11:0]  coef_expected [24 * STREAM];
  logic [51:0]  group_expected [MAX_PRECINCTS * 3 * 960];
  logic [7:0]   tally_expected [MAX_PRECINCTS * 24 * 16];
  logic [1:0]   bank_expected [MAX_PRECINCTS * 3];
  logic [31:0]  sizes [2];                        // cycles, precincts

  int cycles;
  int precincts;
  int errors;
  int gates;          // clock gates in the design
  int gates_opened;   // of them, opened by scan_en
  bit scan_phase;

  // DESIGN
  logic clk;
  logic rst_n;
  logic scan_en;                                  // high only in the scan phase at the end
  logic cfg_load;
  logic vl_valid;
  logic vl_first;
  logic vl_last;
  logic [1:0][2:0][9:0] vl_low;
  logic [1:0][2:0][9:0] vl_high;
  logic [2:0][7:0] hl_valid;
  logic [2:0][7:0][11:0] hl_coef;
  logic [2:0] wr_valid;
  logic [2:0][1:0] wr_bank;
  logic [2:0][9:0] wr_addr;
  logic [2:0][51:0] wr_data;
  logic [1:0] tu_low_valid;
  logic [1:0][4:0] tu_low_band;
  logic [1:0][3:0] tu_low_count;
  logic [1:0] tu_high_valid;
  logic [1:0][4:0] tu_high_band;
  logic [1:0][3:0] tu_high_count;
  logic tally_done;

  wve_hlift u_hlift (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .vl_valid(vl_valid),
    .vl_first(vl_first),
    .vl_last (vl_last),
    .vl_low  (vl_low),
    .vl_high (vl_high),
    .hl_valid(hl_valid),
    .hl_coef (hl_coef)
  );

  wve_group u_group (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_load     (cfg_load),
    .hl_valid     (hl_valid),
    .hl_coef      (hl_coef),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .tu_low_valid (tu_low_valid),
    .tu_low_band  (tu_low_band),
    .tu_low_count (tu_low_count),
    .tu_high_valid(tu_high_valid),
    .tu_high_band (tu_high_band),
    .tu_high_count(tu_high_count),
    .tally_done   (tally_done)
  );

  // CLOCK AND STIMULUS
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    $readmemh({folder, "/sizes.hex"}, sizes);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/coefs.hex"}, coef_expected);
    $readmemh({folder, "/groups.hex"}, group_expected);
    $readmemh({folder, "/tally.hex"}, tally_expected);
    $readmemh({folder, "/banks.hex"}, bank_expected);
    cycles = int'(sizes[0]);
    precincts = int'(sizes[1]);
    if (cycles < 1 || cycles > MAX_CYCLES || precincts < 1 || precincts > MAX_PRECINCTS) begin
      $fatal(1, "vector sizes out of range: %0d cycles, %0d precincts", cycles, precincts);
    end

    rst_n = 1'b0;
    scan_en = 1'b0;
    {cfg_load, vl_valid, vl_first, vl_last, vl_low, vl_high} = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      rst_n = !stimulus[cycle][124];
      {cfg_load, vl_valid, vl_first, vl_last, vl_low, vl_high} = stimulus[cycle][123:0];
      if (!vl_valid) begin
        vl_low = 'x;
        vl_high = 'x;
      end
      @(negedge clk);
    end
    {cfg_load, vl_valid, vl_first, vl_last} = '0;
    repeat (200) @(negedge clk);

    // SCAN PHASE
    // Every clock gate must pass the clock while scan_en is high, with its enable low. The banks
    // then load what they see, so the register copies below stop comparing.
    scan_phase = 1'b1;
    scan_en = 1'b1;
    repeat (4) @(negedge clk);
    scan_en = 1'b0;
    repeat (2) @(negedge clk);
    finish_checks();
  end

  // CONTROL OUTPUTS KNOWN
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({hl_valid, wr_valid, wr_bank, wr_addr, tu_low_valid, tu_low_band, tu_low_count,
                      tu_high_valid, tu_high_band, tu_high_count, tally_done})) begin
        report_error("unknown value on a valid, count, bank or address output");
      end
    end
  end

  // COEFFICIENT CHECK
  int coef_seen [24];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < 3; c++) begin
        for (int b = 0; b < 8; b++) begin
          if (hl_valid[c][b]) begin
            automatic int stream = c * 8 + b;
            automatic logic [11:0] expected = coef_expected[stream * STREAM + coef_seen[stream]];
            if (hl_coef[c][b] !== expected) begin
              report_error($sformatf("component %0d band %0d coefficient %0d: %0d, expected %0d",
                                     c, b, coef_seen[stream], $signed(hl_coef[c][b]),
                                     $signed(expected)));
            end
            coef_seen[stream]++;
          end
        end
      end
    end
  end

  // WRITE CHECK
  int  writes_seen [3];
  bit  written [MAX_PRECINCTS * 3 * 960];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < 3; c++) begin
        if (wr_valid[c]) begin
          automatic int precinct = writes_seen[c] / 960;
          automatic int slot = (precinct * 3 + c) * 960 + int'(wr_addr[c]);
          automatic logic [1:0] bank = bank_expected[precinct * 3 + c];
          if (precinct >= precincts) begin
            report_error($sformatf("component %0d: write beyond the last precinct", c));
          end else begin
            if (wr_bank[c] !== bank) begin
              report_error($sformatf("precinct %0d component %0d: bank %0d, expected %0d",
                                     precinct, c, wr_bank[c], bank));
            end
            if (wr_addr[c] >= 10'd960 || written[slot]) begin
              report_error($sformatf("precinct %0d component %0d: address %0d repeated or out of range",
                                     precinct, c, wr_addr[c]));
            end else begin
              written[slot] = 1'b1;
              if (wr_data[c] !== group_expected[slot]) begin
                report_error($sformatf("precinct %0d component %0d address %0d: %h, expected %h",
                                       precinct, c, wr_addr[c], wr_data[c], group_expected[slot]));
              end
            end
          end
          writes_seen[c]++;
        end
      end
    end
  end

  // TALLY CHECK
  int tally_seen [24][16];
  int tally_updates;
  int tally_precinct;

  task automatic tally_update(input logic [4:0] band, input logic [3:0] count, input bit high_port);
    if (band > 5'd23) begin
      report_error($sformatf("tally update for band %0d", band));
    end else begin
      if (HIGH_PORT_BANDS[band] != high_port) begin
        report_error($sformatf("tally update for band %0d on the wrong port", band));
      end
      tally_seen[band][count]++;
    end
    tally_updates++;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      automatic int updates_now = 0;
      for (int lane = 0; lane < 2; lane++) begin
        if (tu_high_valid[lane]) begin
          tally_update(tu_high_band[lane], tu_high_count[lane], 1'b1);
          updates_now++;
        end
        if (tu_low_valid[lane]) begin
          tally_update(tu_low_band[lane], tu_low_count[lane], 1'b0);
          updates_now++;
        end
      end
      if (tally_updates > 2880) begin
        report_error($sformatf("precinct %0d: more than 2880 tally updates", tally_precinct));
      end
      if (tally_done) begin
        if (updates_now == 0) begin
          report_error("tally_done without a tally update");
        end
        if (tally_precinct >= precincts) begin
          report_error("tally_done beyond the last precinct");
        end else begin
          check_tally();
        end
        tally_precinct++;
        tally_updates = 0;
        foreach (tally_seen[band, count]) begin
          tally_seen[band][count] = 0;
        end
      end
    end
  end

  task automatic check_tally();
    if (tally_updates != 2880) begin
      report_error($sformatf("precinct %0d: tally_done after %0d updates", tally_precinct,
                             tally_updates));
    end
    for (int band = 0; band < 24; band++) begin
      for (int count = 0; count < 16; count++) begin
        automatic int expected = int'(tally_expected[(tally_precinct * 24 + band) * 16 + count]);
        if (tally_seen[band][count] != expected) begin
          report_error($sformatf("precinct %0d band %0d count %0d: %0d groups, expected %0d",
                                 tally_precinct, band, count, tally_seen[band][count], expected));
        end
      end
    end
  endtask

  // RESET IN MID-ROW
  // Checks go on with the precinct after the one whose row was cut.
  int rows_started;
  int rows_cut;

  always @(posedge clk) begin
    if (rst_n && vl_valid && vl_first) begin
      rows_started++;
    end
  end

  always @(negedge rst_n) begin
    if (rows_started > 0) begin
      rows_cut++;
      for (int stream = 0; stream < 24; stream++) begin
        coef_seen[stream] = rows_started * band_groups(stream % 8) * 4;
      end
      for (int c = 0; c < 3; c++) begin
        writes_seen[c] = rows_started * 960;
      end
      tally_precinct = rows_started;
      tally_updates = 0;
      foreach (tally_seen[band, count]) begin
        tally_seen[band][count] = 0;
      end
    end
  end

  // MARGINS
  // Longest wait of a held group for its write port, and fullest tally update queues.
  int held_wait [3][8];
  int held_wait_max [8];
  int high_fill_max;
  int low_fill_max;

  for (genvar c = 0; c < 3; c++) begin : g_margin
    always @(posedge clk) begin
      if (rst_n) begin
        for (int b = 3; b < 8; b++) begin
          if (u_group.g_component[c].u_component.held_full[b]) begin
            held_wait[c][b]++;
            if (held_wait[c][b] > held_wait_max[b]) begin
              held_wait_max[b] = held_wait[c][b];
            end
          end
          if (u_group.g_component[c].u_component.grant[b]) begin
            held_wait[c][b] = 0;
          end
        end
        if (int'(u_group.g_component[c].u_high_queue.fill) > high_fill_max) begin
          high_fill_max = int'(u_group.g_component[c].u_high_queue.fill);
        end
        if (int'(u_group.g_component[c].u_low_queue.fill) > low_fill_max) begin
          low_fill_max = int'(u_group.g_component[c].u_low_queue.fill);
        end
      end
    end
  end

  int last_beat_time;
  int done_delay_max;

  always @(posedge clk) begin
    if (rst_n) begin
      if (vl_valid && vl_last) begin
        last_beat_time = int'($time);
      end
      if (tally_done && int'($time) - last_beat_time > done_delay_max) begin
        done_delay_max = int'($time) - last_beat_time;
      end
    end
  end

  // CLOCK GATES AND REGISTER COPIES
  // The checkers below are bound into the design. The copies load under the hold multiplexer's
  // condition and catch loads that never reach an output.
  bind wve_clock_gate tb_gate_check u_gate_check (
    .clk      (clk),
    .enable   (enable),
    .gated_clk(gated_clk)
  );

  bind wve_hlift_level tb_sample_copy #(
    .SAMPLES(SAMPLES),
    .IN_BITS(IN_BITS)
  ) u_sample_copy (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_data      (in_data),
    .stage_valid  (stage_valid[1]),
    .high_1       (high_1),
    .even_sample  (even_sample),
    .odd_sample   (odd_sample),
    .high_previous(high_previous)
  );

  bind wve_group_component tb_partial_copy u_partial_copy (
    .clk       (clk),
    .band_valid(band_valid),
    .complete  (complete),
    .position  (position),
    .band_coef (band_coef),
    .partial   (partial)
  );

  bind wve_group_queue tb_entries_copy #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
  ) u_entries_copy (
    .clk          (clk),
    .push         (push),
    .write_pointer(write_pointer),
    .push_data    (push_data),
    .entries      (entries)
  );

  bind wve_group_merge tb_update_copy u_update_copy (
    .clk         (clk),
    .rst_n       (rst_n),
    .pop         (pop),
    .lane_1_valid(lane_1_valid),
    .lane_0_band (lane_0_band),
    .lane_0_count(lane_0_count),
    .lane_1_band (lane_1_band),
    .lane_1_count(lane_1_count),
    .update_band (update_band),
    .update_count(update_count)
  );

  // RESULT
  task automatic report_error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  task automatic finish_checks();
    for (int stream = 0; stream < 24; stream++) begin
      automatic int expected = precincts * band_groups(stream % 8) * 4;
      if (coef_seen[stream] != expected) begin
        report_error($sformatf("component %0d band %0d: %0d coefficients, expected %0d",
                               stream / 8, stream % 8, coef_seen[stream], expected));
      end
    end
    for (int c = 0; c < 3; c++) begin
      if (writes_seen[c] != precincts * 960) begin
        report_error($sformatf("component %0d: %0d writes, expected %0d", c, writes_seen[c],
                               precincts * 960));
      end
    end
    if (tally_precinct != precincts) begin
      report_error($sformatf("%0d tally_done pulses, expected %0d", tally_precinct, precincts));
    end
    if (gates_opened != gates) begin
      report_error($sformatf("%0d of %0d clock gates opened with scan_en", gates_opened, gates));
    end
    $display("clock gates: %0d, %0d of them opened with scan_en", gates, gates_opened);
    $display("longest wait of a held group in cycles, bands 3 to 7: %0d %0d %0d %0d %0d",
             held_wait_max[3], held_wait_max[4], held_wait_max[5], held_wait_max[6],
             held_wait_max[7]);
    $display("fullest tally update queue: high %0d, low %0d", high_fill_max, low_fill_max);
    $display("longest time from the last beat of a row to tally_done: %0d cycles",
             done_delay_max / 10);
    if (errors == 0) begin
      $display("PASS: %0d precincts (%0d cut by a reset), %0d cycles", precincts, rows_cut, cycles);
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
  endtask

endmodule

// Clock gate of the design: enable known after reset, open while scan_en is high.
module tb_gate_check (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  bit scan_edge;   // scan_en was high at the last rising edge of clk
  bit opened;
  bit counted;

  initial tb_hlift_group.gates++;

  always @(posedge clk) begin
    scan_edge <= tb_hlift_group.scan_en;
    if (tb_hlift_group.rst_n === 1'b1 && $isunknown(enable)) begin
      tb_hlift_group.report_error($sformatf("%m: unknown enable"));
    end
  end

  always @(posedge gated_clk) begin
    opened = 1'b1;
  end

  always @(negedge clk) begin
    if (scan_edge && !opened) begin
      tb_hlift_group.report_error($sformatf("%m: closed while scan_en is high"));
    end
    if (scan_edge && opened && !counted) begin
      counted = 1'b1;
      tb_hlift_group.gates_opened++;
    end
    opened = 1'b0;
  end

endmodule

// Held samples of one lifting level.
module tb_sample_copy #(
  parameter int SAMPLES = 1,
  parameter int IN_BITS = 11
) (
  input logic                            clk,
  input logic                            rst_n,
  input logic                            in_valid,
  input logic                            in_first,
  input logic [SAMPLES-1:0][IN_BITS-1:0] in_data,
  input logic                            stage_valid,
  input logic [IN_BITS:0]                high_1,
  input logic [IN_BITS-1:0]              even_sample,
  input logic [IN_BITS-1:0]              odd_sample,
  input logic [IN_BITS:0]                high_previous
);

  logic [IN_BITS-1:0] expected_even;
  logic [IN_BITS-1:0] expected_odd;
  logic [IN_BITS:0]   expected_high;
  logic               odd_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_next <= 1'b0;
    end else if (in_valid) begin
      odd_next <= in_first || !odd_next;
    end
  end

  always @(posedge clk) begin
    if (SAMPLES == 2) begin
      if (in_valid) begin
        expected_even <= in_data[0];
        expected_odd <= in_data[SAMPLES-1];
      end
    end else begin
      if (in_valid && (in_first || !odd_next)) begin
        expected_even <= in_data[0];
      end
      if (in_valid && !in_first && odd_next) begin
        expected_odd <= in_data[0];
      end
    end
    if (stage_valid) begin
      expected_high <= high_1;
    end
  end

  always @(negedge clk) begin
    if (!tb_hlift_group.scan_phase
        && {even_sample, odd_sample, high_previous} !== {expected_even, expected_odd, expected_high}) begin
      tb_hlift_group.report_error($sformatf("%m: held samples differ from their copy"));
    end
  end

endmodule

// Partial groups of one grouping component.
module tb_partial_copy
  import wve_pkg::*;
(
  input logic                           clk,
  input logic [7:0]                     band_valid,
  input logic [7:0]                     complete,
  input logic [7:0][1:0]                position,
  input logic [7:0][COEF_BITS-1:0]      band_coef,
  input logic [7:0][2:0][COEF_BITS-1:0] partial
);

  logic [7:0][2:0][COEF_BITS-1:0] expected;

  always @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (band_valid[b] && !complete[b]) begin
        expected[b][position[b]] <= band_coef[b];
      end
    end
  end

  always @(negedge clk) begin
    if (!tb_hlift_group.scan_phase && partial !== expected) begin
      tb_hlift_group.report_error($sformatf("%m: partial groups differ from their copy"));
    end
  end

endmodule

// Entries of one tally update queue.
module tb_entries_copy #(
  parameter int WIDTH = 7,
  parameter int DEPTH = 4
) (
  input logic                          clk,
  input logic                          push,
  input logic [$clog2(DEPTH)-1:0]      write_pointer,
  input logic [WIDTH-1:0]              push_data,
  input logic [DEPTH-1:0][WIDTH-1:0]   entries
);

  logic [DEPTH-1:0][WIDTH-1:0] expected;

  always @(posedge clk) begin
    if (push) begin
      expected[write_pointer] <= push_data;
    end
  end

  always @(negedge clk) begin
    if (!tb_hlift_group.scan_phase && entries !== expected) begin
      tb_hlift_group.report_error($sformatf("%m: queue entries differ from their copy"));
    end
  end

endmodule

// Update lanes of one tally port.
module tb_update_copy (
  input logic            clk,
  input logic            rst_n,
  input logic [2:0]      pop,
  input logic            lane_1_valid,
  input logic [4:0]      lane_0_band,
  input logic [3:0]      lane_0_count,
  input logic [4:0]      lane_1_band,
  input logic [3:0]      lane_1_count,
  input logic [1:0][4:0] update_band,
  input logic [1:0][3:0] update_count
);

  logic [1:0][4:0] expected_band;
  logic [1:0][3:0] expected_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_band <= '0;
      expected_count <= '0;
    end else begin
      if (|pop) begin
        expected_band[0] <= lane_0_band;
        expected_count[0] <= lane_0_count;
      end
      if (lane_1_valid) begin
        expected_band[1] <= lane_1_band;
        expected_count[1] <= lane_1_count;
      end
    end
  end

  always @(negedge clk) begin
    if (!tb_hlift_group.scan_phase && {update_band, update_count} !== {expected_band, expected_count}) begin
      tb_hlift_group.report_error($sformatf("%m: update lanes differ from their copy"));
    end
  end

endmodule
