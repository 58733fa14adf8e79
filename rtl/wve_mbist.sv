// Memory self-test controller: March C- over the eight SRAMs with two data backgrounds.
module wve_mbist
  import wve_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // CONTROL
  input  logic                start,          // one axil_clk cycle, acted on at its first clk edge out of reset
  input  logic                cfg_enable,
  input  logic                frame_busy,
  output logic                busy,
  output logic                done,
  output logic                fail,
  output logic                refused,
  output logic [SRAMS-1:0]    fail_bits,
  output logic [2:0]          first_sram,
  output logic [9:0]          first_address,

  // SRAMS
  output bist_command_t       command,
  input  logic [SRAMS-1:0]    mismatch
);

  typedef enum logic [2:0] {
    IDLE,
    LEAD,     // BIST port selected, no access
    MARCH,
    TRAIL,    // BIST port still selected, no access
    DRAIN     // functional port again, last compares on their way
  } phase_t;

  localparam logic [9:0] LAST_ADDRESS = 10'd1023;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] LEAD_CYCLES = 3'd2;
  localparam logic [2:0] TRAIL_CYCLES = 3'd2;
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;

  phase_t     phase;
  logic [2:0] wait_count;
  logic       background;    // 0 solid, 1 alternating bits
  logic [2:0] element;
  logic       second;        // second operation of a two-operation element
  logic [9:0] step;

  // START
  logic start_seen;
  logic start_now;
  logic start_taken;

  assign start_now = start && !start_seen;
  assign start_taken = start_now && !busy && !cfg_enable && !frame_busy;

  // MARCH C- ELEMENTS
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic       two_ops;
  logic       step_read;
  logic       step_value;
  logic       descending;
  logic [9:0] step_address;

  assign two_ops = element != 3'd0 && element != LAST_ELEMENT;
  assign step_read = element == LAST_ELEMENT || (two_ops && !second);
  assign descending = element == 3'd3 || element == 3'd4;
  assign step_address = descending ? ~step : step;

  always_comb begin
    case (element)
      3'd0: step_value = 1'b0;
      3'd1, 3'd3: step_value = second;
      3'd2, 3'd4: step_value = !second;
      default: step_value = 1'b0;
    endcase
  end

  // SEQUENCE
  logic march_end;

  assign march_end = !(two_ops && !second) && step == LAST_ADDRESS && element == LAST_ELEMENT
                     && background;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      background <= 1'b0;
      element <= '0;
      second <= 1'b0;
      step <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (start_taken) begin
            phase <= LEAD;
          end
        end
        LEAD: begin
          if (wait_count == '0) begin
            phase <= MARCH;
          end
        end
        MARCH: begin
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            step <= step + 10'd1;
            if (step == LAST_ADDRESS) begin
              element <= element == LAST_ELEMENT ? 3'd0 : element + 3'd1;
              if (element == LAST_ELEMENT) begin
                background <= !background;
              end
            end
          end
          if (march_end) begin
            phase <= TRAIL;
          end
        end
        TRAIL: begin
          if (wait_count == '0) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (wait_count == '0) begin
            phase <= IDLE;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

  // WAIT COUNT AND BUSY
  // Written as one enable and one value each, so that no branch leaves the next value open.
  logic       wait_load;
  logic [2:0] wait_value;
  logic       busy_set;
  logic       busy_clear;

  assign wait_load = (phase == IDLE && start_taken) || (phase == MARCH && march_end)
                     || phase == LEAD || phase == TRAIL || phase == DRAIN;
  assign wait_value = phase == IDLE ? LEAD_CYCLES - 3'd1
                    : phase == MARCH ? TRAIL_CYCLES - 3'd1
                    : phase == TRAIL && wait_count == '0 ? DRAIN_CYCLES - 3'd1
                    : wait_count - 3'd1;

  assign busy_set = phase == IDLE && start_taken;
  assign busy_clear = phase == DRAIN && wait_count == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
      busy <= 1'b0;
    end else begin
      if (wait_load) begin
        wait_count <= wait_value;
      end
      if (busy_set || busy_clear) begin
        busy <= busy_set;
      end
    end
  end

  // COMMAND
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= '0;
    end else begin
      command.enable <= phase == LEAD || phase == MARCH || phase == TRAIL;
      command.memory_enable <= phase == MARCH;
      command.write <= phase == MARCH && !step_read;
      command.read <= phase == MARCH && step_read;
      command.address <= phase == MARCH ? step_address : 10'd0;
      command.data_even <= phase == MARCH && step_value;
      command.data_odd <= phase == MARCH && (step_value ^ background);
    end
  end

  // RESULTS
  // A mismatch flag comes back five edges after its command, so the address
  // is delayed to meet it.
  logic [3:0][9:0] address_delay;
  logic [2:0]      lowest_mismatch;

  always_comb begin
    lowest_mismatch = '0;
    for (int sram = SRAMS - 1; sram >= 0; sram--) begin
      if (mismatch[sram]) begin
        lowest_mismatch = 3'(sram);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      address_delay <= '0;
      done <= 1'b0;
      fail <= 1'b0;
      refused <= 1'b0;
      fail_bits <= '0;
      first_sram <= '0;
      first_address <= '0;
    end else begin
      start_seen <= start;
      address_delay <= {address_delay[2:0], command.address};
      if (start_taken) begin
        done <= 1'b0;
        fail <= 1'b0;
        refused <= 1'b0;
        fail_bits <= '0;
        first_sram <= '0;
        first_address <= '0;
      end else begin
        if (start_now) begin
          refused <= 1'b1;
        end
        if (phase == DRAIN && wait_count == '0) begin
          done <= 1'b1;
        end
        if (busy && mismatch != '0) begin
          fail <= 1'b1;
          fail_bits <= fail_bits | mismatch;
          if (!fail) begin
            first_sram <= lowest_mismatch;
            first_address <= address_delay[3];
          end
        end
      end
    end
  end

endmodule
