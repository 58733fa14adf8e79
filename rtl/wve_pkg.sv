// Sizes and band layout shared by the encoder's units.
package wve_pkg;

  // FRAME AND PRECINCT
  localparam int BEATS_PER_LINE = 960;
  localparam int MAX_HEIGHT = 1080;
  localparam int COMPONENTS = 3;
  localparam int BANDS_PER_COMPONENT = 8;
  localparam int BANDS = 24;
  localparam int GROUPS_PER_COMPONENT = 960;

  // COEFFICIENTS AND GROUPS
  localparam int COEF_BITS = 12;  // two's complement
  localparam int MAG_BITS = 11;
  localparam int COUNT_BITS = 4;  // bitplane count, at most 11
  localparam int COUNTS = 16;  // tally entries a band
  localparam int GROUP_BITS = 52;  // precinct buffer word as written

  // RATE
  localparam int QUANT_BITS = 4;
  localparam int REFINE_BITS = 5;
  localparam int GAIN_BITS = 3;
  localparam int GAIN_MAX = 4;
  localparam int PRIORITY_BITS = 5;
  localparam int BUDGET_BITS = 9;
  localparam int BUDGET_MIN = 120;
  localparam int BUDGET_MAX = 360;
  localparam int DEADLINE_CYCLES = 32;

  // SELF-TEST
  localparam int SRAMS = 8;

  typedef struct packed {
    logic       enable;         // A_BIST_EN
    logic       memory_enable;  // A_BIST_MEN
    logic       write;
    logic       read;
    logic [9:0] address;
    logic       data_even;
    logic       data_odd;
  } bist_command_t;

  // BAND LAYOUT
  function automatic int band_groups(input int band);
    case (band)
      0, 1, 2: band_groups = 240;
      3: band_groups = 120;
      4: band_groups = 60;
      5: band_groups = 30;
      default: band_groups = 15;
    endcase
  endfunction

  function automatic int band_base(input int band);
    case (band)
      0: band_base = 0;
      1: band_base = 240;
      2: band_base = 480;
      3: band_base = 720;
      4: band_base = 840;
      5: band_base = 900;
      6: band_base = 930;
      default: band_base = 945;
    endcase
  endfunction

endpackage
