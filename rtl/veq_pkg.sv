// Equalizer parameters and widths
package veq_pkg;

  // Second-order span, legal range 2 to 6
  localparam int SPAN = 4;

  // Derived sizes
  localparam int PAIRS = SPAN * (SPAN - 1) / 2;
  localparam int PREV_SAMPLES = (SPAN - 1 > 2) ? SPAN - 1 : 2;

  // Pair master banks
  localparam int BANKS = 8;

  // Update cycle of a pair within its position
  function automatic int pair_cycle(input int pair);
    case (SPAN)
      2: return 0;
      3: return (pair < 1) ? 0 : 1;
      4: return (pair < 4) ? 0 : 1;
      default: return (pair < 8) ? 0 : 1;
    endcase
  endfunction

  // A pair spreads over 2**pair_spread banks from pair_first on
  function automatic int pair_spread(input int pair);
    case (SPAN)
      2: return 3;
      3: return (pair < 1) ? 3 : 2;
      4: return (pair < 4) ? 1 : 2;
      5: return (pair < 8) ? 0 : 2;
      default: return (pair < 14) ? 0 : 1;
    endcase
  endfunction

  function automatic int pair_first(input int pair);
    case (SPAN)
      2: return 0;
      3: return (pair < 1) ? 0 : pair - 1;
      4: return (pair < 4) ? 2 * pair : pair - 4;
      5: return (pair < 8) ? pair : pair - 8;
      default: return (pair < 8) ? pair : (pair < 14) ? pair - 8 : 6;
    endcase
  endfunction

  // Sets of four banks take every second bank
  function automatic int pair_stride(input int pair);
    return (pair_spread(pair) == 2) ? 2 : 1;
  endfunction

  // Bank and word of entry e of a pair
  function automatic logic [2:0] entry_bank(input int pair, input logic [3:0] entry);
    return 3'(pair_first(pair) + pair_stride(pair) * (int'(entry) >> (4 - pair_spread(pair))));
  endfunction

  function automatic logic [4:0] entry_word(input int pair, input logic [3:0] entry);
    return {1'(pair_cycle(pair)), 4'(int'(entry) % (1 << (4 - pair_spread(pair))))};
  endfunction

  // Pair that updates a bank in the given cycle, or -1
  function automatic int bank_owner(input int bank, input int cycle);
    int owner;
    owner = -1;
    for (int p = 0; p < PAIRS; p++) begin
      if (pair_cycle(p) == cycle && bank >= pair_first(p)
          && (bank - pair_first(p)) % pair_stride(p) == 0
          && (bank - pair_first(p)) / pair_stride(p) < (1 << pair_spread(p))) begin
        owner = p;
      end
    end
    return owner;
  endfunction

  // Block geometry
  localparam int POSITIONS = 72;
  localparam int SLICES = 4;
  localparam int SLICE_POSITIONS = 18;
  localparam int RING_POSITIONS = 6;

  // Number formats
  localparam int RAW_WIDTH = 7;
  localparam int SAMPLE_WIDTH = 6;
  localparam int OFFSET_WIDTH = 6;
  localparam int GAIN_WIDTH = 8;
  localparam int SUM_WIDTH = 20;
  localparam int TABLE_WIDTH = 12;
  localparam int CORRECTION_WIDTH = 14;
  localparam int PAIR_WIDTH = 10;
  localparam int LEVEL_WIDTH = 20;
  localparam int ERROR_WIDTH = 6;
  localparam int MASTER_WIDTH = 24;
  localparam int CAPTURE_FIELD_WIDTH = 14;

  // Live-value lanes
  localparam int UPDATE_LANES = 2;
  localparam int UPDATE_INDEX_WIDTH = 9;
  localparam int UPDATE_DATA_WIDTH = 20;

  // Live index map
  localparam int LIVE_CORRECTION = 12;
  localparam int LIVE_THRESHOLD = 16;
  localparam int LIVE_LEVEL = 20;
  localparam int LIVE_PAIR = 32;

  // Scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int ADAPT_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int CHAINS = SLICES * SLICE_CHAINS + ADAPT_CHAINS + TOP_CHAINS;

endpackage
