// Merges the tally updates of three components onto one port of two updates a cycle.
module wve_group_merge (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,  // opens the bank clock gates
  input  logic clear,

  input  logic [2:0]      waiting,          // queue of the component is not empty
  input  logic [2:0][2:0] waiting_band,     // band within the component
  input  logic [2:0][3:0] waiting_count,
  output logic [2:0]      pop,

  output logic [1:0]      update_valid,
  output logic [1:0][4:0] update_band,
  output logic [1:0][3:0] update_count
);

  // COMPONENT SELECTION
  // With three queues waiting one is passed over, in turn, so that none can fall behind.
  logic [1:0] pass_over;
  logic       all_waiting;

  assign all_waiting = &waiting;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      pop[c] = waiting[c] && !(all_waiting && pass_over == 2'(c));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_over <= 2'd0;
    end else if (clear) begin
      pass_over <= 2'd0;
    end else if (all_waiting) begin
      pass_over <= (pass_over == 2'd2) ? 2'd0 : pass_over + 2'd1;
    end
  end

  // LANES
  // Lane 0 takes the lowest popped component and lane 1 the other one.
  logic       lane_1_valid;
  logic [4:0] lane_0_band;
  logic [3:0] lane_0_count;
  logic [4:0] lane_1_band;
  logic [3:0] lane_1_count;

  assign lane_1_valid = (pop[0] && pop[1]) || (pop[2] && (pop[0] || pop[1]));

  always_comb begin
    if (pop[0]) begin
      lane_0_band = {2'd0, waiting_band[0]};
      lane_0_count = waiting_count[0];
    end else if (pop[1]) begin
      lane_0_band = {2'd1, waiting_band[1]};
      lane_0_count = waiting_count[1];
    end else begin
      lane_0_band = {2'd2, waiting_band[2]};
      lane_0_count = waiting_count[2];
    end
    if (pop[2]) begin
      lane_1_band = {2'd2, waiting_band[2]};
      lane_1_count = waiting_count[2];
    end else begin
      lane_1_band = {2'd1, waiting_band[1]};
      lane_1_count = waiting_count[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= '0;
    end else begin
      update_valid <= {lane_1_valid, |pop} & {2{!clear}};
    end
  end

  logic update_0_clk;
  logic update_1_clk;

  wve_clock_gate u_update_0_gate (
    .clk        (clk),
    .enable     (|pop),
    .test_enable(scan_en),
    .gated_clk  (update_0_clk)
  );

  wve_clock_gate u_update_1_gate (
    .clk        (clk),
    .enable     (lane_1_valid),
    .test_enable(scan_en),
    .gated_clk  (update_1_clk)
  );

  always_ff @(posedge update_0_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_band[0] <= '0;
      update_count[0] <= '0;
    end else begin
      update_band[0] <= lane_0_band;
      update_count[0] <= lane_0_count;
    end
  end

  always_ff @(posedge update_1_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_band[1] <= '0;
      update_count[1] <= '0;
    end else begin
      update_band[1] <= lane_1_band;
      update_count[1] <= lane_1_count;
    end
  end

endmodule
