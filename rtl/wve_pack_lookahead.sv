// Packer lookahead: holds the groups read from the precinct buffer until their run's flag is known.
module wve_pack_lookahead
  import wve_pkg::*;
#(
  parameter int DEPTH = 12
)(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,              // opens the bank clock gates

  // GROUPS FROM THE PRECINCT BUFFER
  input  logic                   push,
  input  logic [GROUP_BITS-1:0]  push_group,
  input  logic [COUNT_BITS-1:0]  push_truncation,
  input  logic                   push_run_first,
  input  logic                   push_run_last,
  input  logic                   push_precinct_first,
  input  logic                   push_precinct_last,

  // HEAD
  output logic                   head_present,
  output logic                   head_resolved,        // the flag of the head's run is known
  output logic                   head_run_flag,
  output logic [COUNT_BITS-1:0]  head_planes,          // bitplanes kept, n = max(M - T, 0)
  output logic [4*MAG_BITS-1:0]  head_magnitudes,      // planes M-1 .. T, plane T in bits 3:0
  output logic [3:0]             head_signs,           // coefficient 0 in bit 3
  output logic                   head_run_first,
  output logic                   head_precinct_first,
  output logic                   head_precinct_last,
  input  logic                   pop
);

  localparam int ENTRY_BITS = 4 * MAG_BITS + 4 + COUNT_BITS + 4;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int FLAG_DEPTH = 4;  // complete runs held at once: runs are at least four groups long

  // ENTRY OF THE PUSHED GROUP
  logic [COUNT_BITS-1:0]  count;
  logic                   significant;
  logic [COUNT_BITS-1:0]  planes;
  logic [4*MAG_BITS-1:0]  interleaved;
  logic [4*MAG_BITS-1:0]  magnitudes;
  logic [3:0]             signs;
  logic [ENTRY_BITS-1:0]  push_entry;

  always_comb begin
    count = push_group[COUNT_BITS-1:0];
    significant = count > push_truncation;
    planes = significant ? count - push_truncation : '0;

    for (int plane = 0; plane < MAG_BITS; plane++) begin
      for (int coefficient = 0; coefficient < 4; coefficient++) begin
        interleaved[4 * plane + 3 - coefficient] = push_group[8 + MAG_BITS * coefficient + plane];
      end
    end
    for (int coefficient = 0; coefficient < 4; coefficient++) begin
      signs[3 - coefficient] = push_group[4 + coefficient];
    end

    // Planes from M up are zero, so dropping the planes below T leaves
    // exactly the n kept planes at the bottom.
    magnitudes = interleaved >> {push_truncation, 2'b00};

    push_entry = {magnitudes, signs, planes, push_run_first, push_run_last,
                  push_precinct_first, push_precinct_last};
  end

  // GROUP STORE
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entries;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   occupancy;
  logic                    head_run_last;
  logic                    write_clk;
  logic                    read_clk;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    wve_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (push && write_pointer == POINTER_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[entry] <= push_entry;
    end
  end

  wve_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (push),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  wve_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (pop),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  // The pointer never passes the last entry, but a plain index would leave the
  // unused codes undefined, so they read zero and every tool sees one value.
  logic [ENTRY_BITS-1:0] head_entry;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        head_entry = entries[i];
      end
    end
  end

  assign {head_magnitudes, head_signs, head_planes, head_run_first, head_run_last,
          head_precinct_first, head_precinct_last} = head_entry;
  assign head_present = occupancy != '0;

  // RUN FLAGS
  // A run's flag is queued when its last group arrives and leaves with that
  // group, so the head's run is resolved exactly when the queue is not empty.
  logic                  run_any;
  logic                  run_flag;
  logic [FLAG_DEPTH-1:0] flags;
  logic [1:0]            flag_write_pointer;
  logic [1:0]            flag_read_pointer;
  logic [2:0]            flag_count;
  logic                  flag_push;
  logic                  flag_pop;

  assign run_flag = (run_any && !push_run_first) || significant;
  assign flag_push = push && push_run_last;
  assign flag_pop = pop && head_run_last;

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_any <= 1'b0;
    end else begin
      run_any <= run_flag && !push_run_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
      flag_write_pointer <= '0;
      flag_read_pointer <= '0;
      flag_count <= '0;
    end else begin
      if (flag_push) begin
        flags[flag_write_pointer] <= run_flag;
        flag_write_pointer <= flag_write_pointer + 1'b1;
      end
      if (flag_pop) begin
        flag_read_pointer <= flag_read_pointer + 1'b1;
      end
      flag_count <= flag_count + 3'(flag_push) - 3'(flag_pop);
    end
  end

  assign head_resolved = flag_count != '0;
  assign head_run_flag = flags[flag_read_pointer];

  // CHECKS
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && occupancy == (POINTER_BITS + 1)'(DEPTH)))
        else $error("packer lookahead: push into a full buffer");
      assert (!(pop && !(head_present && head_resolved)))
        else $error("packer lookahead: pop of an unresolved group");
      assert (!(flag_push && !flag_pop && flag_count == 3'(FLAG_DEPTH)))
        else $error("packer lookahead: run flag queue overflow");
      assert (!(push && count > COUNT_BITS'(MAG_BITS)))
        else $error("packer lookahead: bitplane count %0d above %0d", count, MAG_BITS);
      assert (!(push && (interleaved >> {count, 2'b00}) != '0))
        else $error("packer lookahead: group magnitudes exceed their bitplane count %0d", count);
    end
  end
`endif

endmodule
