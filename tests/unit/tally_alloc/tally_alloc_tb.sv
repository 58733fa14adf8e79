// Self-checking testbench of the tally and the rate allocator against the rate allocation rules.
`timescale 1ns / 1ps

module tally_alloc_tb;
  import wve_pkg::*;

  parameter int ALLOC_LANES = 3;

  localparam int LANES = ALLOC_LANES;
  localparam int GROUPS_PER_PORT = 1440;           // both rows carry 480 groups a component

  // CLOCKS
  // The allocator clock is gated as in the top level, with a latch that is
  // open while clk is low.
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic gate_enable;
  logic gate_open = 1'b0;
  logic alloc_clk;
  longint cycle_count = 0;

  always #4.5 clk = ~clk;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  always_latch begin
    if (!clk) begin
      gate_open = gate_enable;
    end
  end

  assign alloc_clk = clk & gate_open;

  // DEVICES
  logic [1:0]                               tu_low_valid = '0;
  logic [1:0][4:0]                          tu_low_band = '0;
  logic [1:0][COUNT_BITS-1:0]               tu_low_count = '0;
  logic [1:0]                               tu_high_valid = '0;
  logic [1:0][4:0]                          tu_high_band = '0;
  logic [1:0][COUNT_BITS-1:0]               tu_high_count = '0;
  logic                                     tally_done = 1'b0;
  logic                                     tally_clear;
  logic [LANES-1:0][4:0]                    read_band;
  logic [LANES-1:0][COUNTS-1:0][7:0]        read_counts;
  logic [BUDGET_BITS-1:0]                   cfg_budget = BUDGET_BITS'(240);
  logic [BANDS-1:0][GAIN_BITS-1:0]          cfg_gain = '0;
  logic [BANDS-1:0][PRIORITY_BITS-1:0]      cfg_priority = '0;
  logic                                     alloc_busy;
  logic                                     decision_valid;
  logic [QUANT_BITS-1:0]                    decision_q;
  logic [REFINE_BITS-1:0]                   decision_r;
  logic [5:0]                               decision_cycles;

  assign gate_enable = tally_done || alloc_busy;

  wve_tally #(
    .ALLOC_LANES(LANES)
  ) u_tally (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .tu_low_valid  (tu_low_valid),
    .tu_low_band   (tu_low_band),
    .tu_low_count  (tu_low_count),
    .tu_high_valid (tu_high_valid),
    .tu_high_band  (tu_high_band),
    .tu_high_count (tu_high_count),
    .read_band     (read_band),
    .read_counts   (read_counts),
    .tally_clear   (tally_clear)
  );

  wve_alloc #(
    .ALLOC_LANES(LANES)
  ) u_alloc (
    .clk             (alloc_clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .tally_done      (tally_done),
    .cfg_budget      (cfg_budget),
    .cfg_gain        (cfg_gain),
    .cfg_priority    (cfg_priority),
    .read_band       (read_band),
    .read_counts     (read_counts),
    .tally_clear     (tally_clear),
    .alloc_busy      (alloc_busy),
    .decision_valid  (decision_valid),
    .decision_q      (decision_q),
    .decision_r      (decision_r),
    .decision_cycles (decision_cycles)
  );

  // RANDOM NUMBERS
  // A bench generator keeps runs identical in every simulator.
  longint unsigned random_state = 64'h9e3779b97f4a7c15;

  function automatic int unsigned random_word();
    longint unsigned mixed;
    random_state += 64'h9e3779b97f4a7c15;
    mixed = random_state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hbf58476d1ce4e5b9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94d049bb133111eb;
    mixed = mixed ^ (mixed >> 31);
    return mixed[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // PRECINCT UNDER TEST
  int counts[BANDS][COUNTS];
  int budget;
  int gains[BANDS];
  int priorities[BANDS];

  // REFERENCE
  // Sizes, Q and R written directly from the size bound and the two
  // allocation rules, with no sharing of terms.
  function automatic int band_bits(input int band, input int truncation);
    int groups;
    int above;
    int planes;
    groups = band_groups(band % BANDS_PER_COMPONENT);
    planes = 0;
    for (int t = truncation; t < COUNTS; t++) begin
      for (int count = t + 1; count < COUNTS; count++) begin
        planes += counts[band][count];
      end
    end
    above = 0;
    for (int count = truncation + 1; count < COUNTS; count++) begin
      above += counts[band][count];
    end
    return groups + (groups + 7) / 8 + 5 * planes + 4 * above;
  endfunction

  function automatic int precinct_bits(input int q, input int r);
    int total;
    int truncation;
    total = 64;
    for (int band = 0; band < BANDS; band++) begin
      truncation = q - gains[band] - ((priorities[band] < r) ? 1 : 0);
      total += band_bits(band, (truncation > 0) ? truncation : 0);
    end
    return total;
  endfunction

  function automatic void reference(output int q, output int r);
    int budget_bits;
    int base;
    int refined;
    int truncation;
    budget_bits = 64 * budget;

    q = -1;
    for (int candidate = 15; candidate >= 0; candidate--) begin
      if (precinct_bits(candidate, 0) <= budget_bits) begin
        q = candidate;
      end
    end
    base = precinct_bits(q, 0);

    r = 0;
    for (int candidate = 0; candidate <= 24; candidate++) begin
      refined = base;
      for (int band = 0; band < BANDS; band++) begin
        truncation = q - gains[band];
        if (priorities[band] < candidate && truncation > 0) begin
          refined += band_bits(band, truncation - 1) - band_bits(band, truncation);
        end
      end
      if (refined <= budget_bits) begin
        r = candidate;
      end
    end
  endfunction

  // BUDGETS ON THE BOUNDARY
  // A budget of exactly the bound at some Q and R tests the "at most" of
  // both rules. The bounds are multiples of 64 often enough to find one.
  int size_table[BANDS][COUNTS];

  function automatic int table_bits(input int q, input int r);
    int total;
    int truncation;
    total = 64;
    for (int band = 0; band < BANDS; band++) begin
      truncation = q - gains[band] - ((priorities[band] < r) ? 1 : 0);
      total += size_table[band][(truncation > 0) ? truncation : 0];
    end
    return total;
  endfunction

  function automatic bit pick_exact_budget();
    int choices[16 * 25];
    int found;
    int bits;
    for (int band = 0; band < BANDS; band++) begin
      for (int t = 0; t < COUNTS; t++) begin
        size_table[band][t] = band_bits(band, t);
      end
    end
    found = 0;
    for (int q = 0; q < 16; q++) begin
      for (int r = 0; r <= 24; r++) begin
        bits = table_bits(q, r);
        if (bits % 64 == 0 && bits / 64 >= BUDGET_MIN && bits / 64 <= BUDGET_MAX) begin
          choices[found] = bits / 64;
          found++;
        end
      end
    end
    if (found != 0) begin
      budget = choices[random_range(0, found - 1)];
    end
    return found != 0;
  endfunction

  // TALLY SHAPES
  function automatic void fill_counts(input int shape);
    int groups;
    int level;
    int count;
    for (int band = 0; band < BANDS; band++) begin
      groups = band_groups(band % BANDS_PER_COMPONENT);
      for (int m = 0; m < COUNTS; m++) begin
        counts[band][m] = 0;
      end
      level = random_range(0, MAG_BITS);
      for (int group = 0; group < groups; group++) begin
        case (shape)
          0: count = random_range(0, MAG_BITS);                          // uniform
          1: count = level + random_range(-2, 2);                         // a level a band
          2: count = (random_range(0, 9) == 0) ? random_range(1, MAG_BITS) : 0;  // sparse
          3: count = MAG_BITS;                                            // largest
          4: count = 0;                                                   // empty
          5: count = random_range(0, 2);                                  // flat picture
          7: count = level;                                               // one count a band
          default: count = (random_range(0, 1) == 0) ? MAG_BITS : random_range(0, 3);  // text
        endcase
        if (count < 0) begin
          count = 0;
        end
        if (count > MAG_BITS) begin
          count = MAG_BITS;
        end
        counts[band][count]++;
      end
    end
  endfunction

  // CONFIGURATION SHAPES
  function automatic int reset_gain(input int band);
    case (band % BANDS_PER_COMPONENT)
      0, 2: return 1;
      1: return 0;
      3, 4: return 2;
      5, 6: return 3;
      default: return 4;
    endcase
  endfunction

  function automatic void fill_config(input int shape);
    int swap;
    int held;
    case (random_range(0, 5))
      0: budget = BUDGET_MIN;
      1: budget = BUDGET_MAX;
      default: budget = random_range(BUDGET_MIN, BUDGET_MAX);
    endcase

    for (int band = 0; band < BANDS; band++) begin
      gains[band] = (random_range(0, 2) == 0) ? reset_gain(band) : random_range(0, GAIN_MAX);
      priorities[band] = band;
    end

    case (shape)
      0: begin
        // permutation
        for (int band = BANDS - 1; band > 0; band--) begin
          swap = random_range(0, band);
          held = priorities[band];
          priorities[band] = priorities[swap];
          priorities[swap] = held;
        end
      end
      1: begin
        // duplicates and bands that never refine
        for (int band = 0; band < BANDS; band++) begin
          priorities[band] = random_range(0, 31);
        end
      end
      2: begin
        // few distinct ranks
        for (int band = 0; band < BANDS; band++) begin
          priorities[band] = random_range(0, 3) * 7;
        end
      end
      3: begin
        // the highest ranks all on lane 0
        held = 0;
        for (int band = 0; band < BANDS; band += LANES) begin
          priorities[band] = held++;
        end
        for (int band = 0; band < BANDS; band++) begin
          if (band % LANES != 0) begin
            priorities[band] = held++;
          end
        end
      end
      default: begin
        // reset order
      end
    endcase
  endfunction

  // UPDATE STREAM
  int high_band[GROUPS_PER_PORT];
  int high_count[GROUPS_PER_PORT];
  int low_band[GROUPS_PER_PORT];
  int low_count[GROUPS_PER_PORT];

  function automatic void build_updates();
    int high_fill;
    int low_fill;
    int swap;
    int held;
    high_fill = 0;
    low_fill = 0;
    for (int band = 0; band < BANDS; band++) begin
      for (int m = 0; m < COUNTS; m++) begin
        for (int group = 0; group < counts[band][m]; group++) begin
          if (band % BANDS_PER_COMPONENT < 2) begin
            high_band[high_fill] = band;
            high_count[high_fill] = m;
            high_fill++;
          end else begin
            low_band[low_fill] = band;
            low_count[low_fill] = m;
            low_fill++;
          end
        end
      end
    end

    for (int index = GROUPS_PER_PORT - 1; index > 0; index--) begin
      swap = random_range(0, index);
      held = high_band[index];
      high_band[index] = high_band[swap];
      high_band[swap] = held;
      held = high_count[index];
      high_count[index] = high_count[swap];
      high_count[swap] = held;
      swap = random_range(0, index);
      held = low_band[index];
      low_band[index] = low_band[swap];
      low_band[swap] = held;
      held = low_count[index];
      low_count[index] = low_count[swap];
      low_count[swap] = held;
    end
  endfunction

  function automatic int port_take(input int left);
    int take;
    take = random_range(0, 5);
    take = (take >= 3) ? 2 : (take == 0) ? 0 : 1;
    return (take > left) ? left : take;
  endfunction

  // Directed runs start a precinct in the clearing cycle of the one before,
  // with these update slots in that first cycle.
  bit         no_gap = 1'b0;
  bit         start_in_clear = 1'b0;
  logic [1:0] clear_high_slots = '0;
  logic [1:0] clear_low_slots = '0;
  int         clear_starts = 0;
  int         feed_errors = 0;

  function automatic logic [1:0] take_slots(input int take);
    return (take == 2) ? 2'b11 : (take == 1) ? 2'b01 : 2'b00;
  endfunction

  // Updates are driven after the falling edge. The last update carries
  // tally_done.
  task automatic feed_precinct();
    int high_next;
    int low_next;
    logic [1:0] high_slots;
    logic [1:0] low_slots;
    bit first;
    high_next = 0;
    low_next = 0;
    first = 1'b1;
    cfg_budget = BUDGET_BITS'(budget);
    for (int band = 0; band < BANDS; band++) begin
      cfg_gain[band] = GAIN_BITS'(gains[band]);
      cfg_priority[band] = PRIORITY_BITS'(priorities[band]);
    end

    while (high_next < GROUPS_PER_PORT || low_next < GROUPS_PER_PORT) begin
      if (first && start_in_clear) begin
        high_slots = clear_high_slots;
        low_slots = clear_low_slots;
        if (tally_clear === 1'b1) begin
          clear_starts++;
        end else begin
          feed_errors++;
          $display("FAIL directed precinct at cycle %0d does not start in the clearing cycle", cycle_count);
        end
      end else begin
        high_slots = take_slots(port_take(GROUPS_PER_PORT - high_next));
        low_slots = take_slots(port_take(GROUPS_PER_PORT - low_next));
      end
      first = 1'b0;
      tu_high_valid = '0;
      tu_low_valid = '0;
      for (int update = 0; update < 2; update++) begin
        if (high_slots[update]) begin
          tu_high_valid[update] = 1'b1;
          tu_high_band[update] = 5'(high_band[high_next]);
          tu_high_count[update] = COUNT_BITS'(high_count[high_next]);
          high_next++;
        end
        if (low_slots[update]) begin
          tu_low_valid[update] = 1'b1;
          tu_low_band[update] = 5'(low_band[low_next]);
          tu_low_count[update] = COUNT_BITS'(low_count[low_next]);
          low_next++;
        end
      end
      tally_done = (high_slots | low_slots) != '0 && high_next == GROUPS_PER_PORT && low_next == GROUPS_PER_PORT;
      @(negedge clk);
    end

    tu_high_valid = '0;
    tu_low_valid = '0;
    tally_done = 1'b0;
  endtask

  // HANDSHAKE MONITOR
  // tally_clear follows every decision by one cycle, and alloc_busy falls
  // after it.
  int  protocol_errors = 0;
  logic decision_before = 1'b0;
  logic clear_before = 1'b0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (tally_clear !== decision_before || (clear_before && alloc_busy !== 1'b0)
          || (decision_before && alloc_busy !== 1'b1)) begin
        protocol_errors++;
        $display("FAIL handshake at cycle %0d: clear %b busy %b", cycle_count, tally_clear, alloc_busy);
      end
    end
    decision_before <= decision_valid;
    clear_before <= tally_clear;
  end

  // Q, R and the decision time hold from one decision to the next.
  logic [QUANT_BITS+REFINE_BITS+5:0] decision_held = '0;

  always @(negedge clk) begin
    if (rst_n && decision_valid !== 1'b1 && {decision_q, decision_r, decision_cycles} !== decision_held) begin
      protocol_errors++;
      $display("FAIL decision changed at cycle %0d without decision_valid", cycle_count);
    end
    decision_held <= {decision_q, decision_r, decision_cycles};
  end

  // GATED CLOCKS
  // A band's counters are clocked exactly in the clearing cycle and in the
  // cycles that update the band. Each bank of the allocator is clocked a
  // fixed number of times a precinct.
  localparam int SLOTS = BANDS / LANES;

  int band_edges[BANDS];
  int band_expected[BANDS];
  int slot_edges[SLOTS];
  int read_edges = 0;
  int histogram_edges = 0;
  int class_edges = 0;
  int quantization_edges = 0;
  int remaining_edges = 0;
  int decision_edges = 0;
  int decisions = 0;

  for (genvar band = 0; band < BANDS; band++) begin : g_band_clock
    always @(posedge u_tally.g_band[band].counters_clk) begin
      if (rst_n) begin
        band_edges[band]++;
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_clock
    always @(posedge u_alloc.u_refine.g_slot[slot].increase_clk) begin
      if (rst_n) begin
        slot_edges[slot]++;
      end
    end
  end

  always @(posedge u_alloc.read_band_clk) begin
    if (rst_n) begin
      read_edges++;
    end
  end

  always @(posedge u_alloc.u_size.histogram_clk) begin
    if (rst_n) begin
      histogram_edges++;
    end
  end

  always @(posedge u_alloc.u_size.class_nonzero_clk) begin
    if (rst_n) begin
      class_edges++;
    end
  end

  always @(posedge u_alloc.u_size.quantization_clk) begin
    if (rst_n) begin
      quantization_edges++;
    end
  end

  always @(posedge u_alloc.u_size.remaining_clk) begin
    if (rst_n) begin
      remaining_edges++;
    end
  end

  always @(posedge u_alloc.decision_clk) begin
    if (rst_n) begin
      decision_edges++;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int band = 0; band < BANDS; band++) begin
        if (band % BANDS_PER_COMPONENT < 2) begin
          band_expected[band] += int'(tally_clear || (tu_high_valid[0] && tu_high_band[0] == 5'(band))
                                      || (tu_high_valid[1] && tu_high_band[1] == 5'(band)));
        end else begin
          band_expected[band] += int'(tally_clear || (tu_low_valid[0] && tu_low_band[0] == 5'(band))
                                      || (tu_low_valid[1] && tu_low_band[1] == 5'(band)));
        end
      end
      decisions += int'(decision_valid === 1'b1);
    end
  end

  function automatic int clock_errors();
    int errors;
    int edges;
    errors = 0;
    edges = 0;
    foreach (band_edges[band]) begin
      edges += band_edges[band];
    end
    $display("band clocks ran %0d times in %0d cycles, allocator banks checked over %0d decisions",
             edges, cycle_count, decisions);
    for (int band = 0; band < BANDS; band++) begin
      if (band_edges[band] != band_expected[band]) begin
        errors++;
        $display("FAIL band %0d counters clocked %0d times, expected %0d", band, band_edges[band], band_expected[band]);
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_edges[slot] != decisions) begin
        errors++;
        $display("FAIL increases of slot %0d clocked %0d times in %0d decisions", slot, slot_edges[slot], decisions);
      end
    end
    if (read_edges != 2 * SLOTS * decisions || histogram_edges != (SLOTS + 1) * decisions
        || class_edges != (SLOTS + 1) * decisions || quantization_edges != decisions
        || remaining_edges != decisions || decision_edges != decisions) begin
      errors++;
      $display("FAIL allocator banks clocked %0d (read), %0d (histogram), %0d (classes), %0d (Q), %0d (remaining), %0d (decision) times in %0d decisions",
               read_edges, histogram_edges, class_edges, quantization_edges, remaining_edges, decision_edges, decisions);
    end
    return errors;
  endfunction

  // TALLY AT THE PRECINCT END
  // After the last update every counter holds exactly its count of this
  // precinct, and the counts of a band add up to its groups.
  int tally_errors = 0;
  int tally_checks = 0;

  task automatic check_tally(input string origin);
    int total;
    int held;
    for (int band = 0; band < BANDS; band++) begin
      total = 0;
      for (int m = 0; m < COUNTS; m++) begin
        held = int'(u_tally.counters[band][m]);
        total += held;
        if (held != counts[band][m]) begin
          tally_errors++;
          $display("FAIL %s: band %0d count %0d tallied %0d, expected %0d", origin, band, m, held, counts[band][m]);
        end
      end
      if (total != band_groups(band % BANDS_PER_COMPONENT)) begin
        tally_errors++;
        $display("FAIL %s: band %0d tallies %0d groups of %0d", origin, band, total,
                 band_groups(band % BANDS_PER_COMPONENT));
      end
    end
    tally_checks++;
  endtask

  // CHECKING
  int passed = 0;
  int failed = 0;
  int worst_cycles = 0;
  int boundary_hits = 0;
  int q_seen[16];
  int r_seen[25];

  task automatic run_precinct(input string origin, input int expected_q, input int expected_r);
    int reference_q;
    int reference_r;
    longint done_cycle;
    int cycles;
    bit ok;
    reference(reference_q, reference_r);
    build_updates();
    feed_precinct();
    done_cycle = cycle_count - 1;
    check_tally(origin);

    while (decision_valid !== 1'b1 && cycle_count - done_cycle < 40) begin
      @(negedge clk);
    end
    cycles = int'(cycle_count - done_cycle);

    ok = decision_valid === 1'b1
         && int'(decision_q) == reference_q && int'(decision_r) == reference_r
         && (expected_q < 0 || (expected_q == reference_q && expected_r == reference_r))
         && int'(decision_cycles) == cycles && cycles <= DEADLINE_CYCLES;
    if (cycles > worst_cycles) begin
      worst_cycles = cycles;
    end

    if (precinct_bits(reference_q, reference_r) == 64 * budget) begin
      boundary_hits++;
    end

    if (ok) begin
      passed++;
      q_seen[reference_q]++;
      r_seen[reference_r]++;
    end else begin
      failed++;
      $display("FAIL %s: Q %0d R %0d after %0d cycles (reported %0d), expected Q %0d R %0d (file %0d %0d), budget %0d",
               origin, decision_q, decision_r, cycles, decision_cycles, reference_q, reference_r,
               expected_q, expected_r, budget);
    end

    // The next precinct may start in the clearing cycle.
    @(negedge clk);
    if (!no_gap) begin
      repeat (random_range(-2, 3)) begin
        @(negedge clk);
      end
    end
  endtask

  // DIRECTED PRECINCTS
  // Each starts in the clearing cycle of the one before, with an update in
  // slot 0, slot 1 or both of a row, or of both rows.
  task automatic run_clear_starts();
    logic [3:0] patterns[7] = '{4'b01_00, 4'b10_00, 4'b11_00, 4'b00_01, 4'b00_10, 4'b00_11, 4'b11_11};
    fill_counts(0);
    fill_config(0);
    no_gap = 1'b1;
    run_precinct("before the clearing cycle", -1, -1);
    start_in_clear = 1'b1;
    foreach (patterns[index]) begin
      {clear_high_slots, clear_low_slots} = patterns[index];
      fill_counts(index % 2 == 0 ? 0 : 6);
      fill_config(index % 5);
      run_precinct($sformatf("clearing cycle, high slots %b, low slots %b", clear_high_slots, clear_low_slots), -1, -1);
    end
    no_gap = 1'b0;
    start_in_clear = 1'b0;
  endtask

  // Every group of a band at one count fills that band's counter: 240 in
  // bands 0 to 2 and 15 in bands 6 and 7.
  task automatic run_full_counters();
    for (int precinct = 0; precinct < 8; precinct++) begin
      fill_counts(7);
      fill_config(precinct % 5);
      run_precinct($sformatf("one count a band %0d", precinct), -1, -1);
    end
    fill_counts(3);
    fill_config(4);
    run_precinct("all groups at count 11", -1, -1);
    fill_counts(4);
    fill_config(4);
    run_precinct("all groups at count 0", -1, -1);
  endtask

  // PICTURE CASES
  // One precinct a line: budget, 24 gains, 24 priorities, 24 x 16 counts,
  // then Q and R from the reference model.
  task automatic run_file(input string path);
    int file;
    int fields;
    int expected_q;
    int expected_r;
    int line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      failed++;
      return;
    end
    line = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d", budget);
      if (fields != 1) begin
        break;
      end
      for (int band = 0; band < BANDS; band++) begin
        fields += $fscanf(file, "%d", gains[band]);
      end
      for (int band = 0; band < BANDS; band++) begin
        fields += $fscanf(file, "%d", priorities[band]);
      end
      for (int band = 0; band < BANDS; band++) begin
        for (int m = 0; m < COUNTS; m++) begin
          fields += $fscanf(file, "%d", counts[band][m]);
        end
      end
      fields += $fscanf(file, "%d %d", expected_q, expected_r);
      line++;
      if (fields != 1 + 2 * BANDS + BANDS * COUNTS + 2) begin
        $display("FAIL %s line %0d has %0d fields", path, line, fields);
        failed++;
        break;
      end
      run_precinct($sformatf("%s:%0d", path, line), expected_q, expected_r);
    end
    $fclose(file);
  endtask

  // SEQUENCE
  initial begin
    int precincts;
    int seed;
    string cases;
    if (!$value$plusargs("precincts=%d", precincts)) begin
      precincts = 300;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ longint'(seed);
    end

    // The reset falls after time 0, so that the asynchronous resets see its
    // edge. The gated banks get no clock edge in reset.
    #1 rst_n = 1'b0;
    repeat (3) begin
      @(negedge clk);
    end
    if (decision_valid !== 1'b0 || tally_clear !== 1'b0 || alloc_busy !== 1'b0) begin
      $display("FAIL allocator outputs unknown or set in reset");
      failed++;
    end
    rst_n = 1'b1;
    @(negedge clk);

    for (int precinct = 0; precinct < precincts; precinct++) begin
      fill_counts(precinct % 7);
      fill_config((precinct / 7) % 5);
      if (precinct % 3 == 2) begin
        void'(pick_exact_budget());
      end
      run_precinct($sformatf("random %0d", precinct), -1, -1);
    end

    if ($value$plusargs("cases=%s", cases)) begin
      run_file(cases);
    end

    run_clear_starts();
    run_full_counters();
    if (clear_starts != 7) begin
      $display("FAIL %0d of 7 directed precincts started in the clearing cycle", clear_starts);
      failed++;
    end

    $display("lanes %0d, worst decision time %0d cycles, %0d decisions exactly at budget",
             LANES, worst_cycles, boundary_hits);
    $display("tally checked at %0d precinct ends, %0d errors", tally_checks, tally_errors);
    $write("Q seen:");
    for (int q = 0; q < 16; q++) begin
      $write(" %0d", q_seen[q]);
    end
    $write("\nR seen:");
    for (int r = 0; r <= 24; r++) begin
      $write(" %0d", r_seen[r]);
    end
    $display("");
    repeat (4) begin
      @(negedge clk);
    end
    if (protocol_errors != 0 || tally_errors != 0 || feed_errors != 0 || clock_errors() != 0) begin
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tally and allocator bench failed");
    end
    $finish;
  end

endmodule
