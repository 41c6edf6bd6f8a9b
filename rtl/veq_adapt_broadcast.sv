// Live value broadcast
module veq_adapt_broadcast
  import veq_pkg::*;
#(
  localparam int TAPS = 9,
  localparam int SETTINGS = 7,
  localparam int LIVE_TAP_WIDTH = PAIR_WIDTH
) (
  input  logic                                               clk,
  input  logic                                               reset,
  input  logic                                               start,
  input  logic [SETTINGS-1:0]                                host_update,
  input  logic [TAPS-1:0][LIVE_TAP_WIDTH-1:0]                taps_live,
  input  logic [CORRECTION_WIDTH-1:0]                        correction,
  input  logic [2:0][LEVEL_WIDTH-1:0]                        thresholds,
  input  logic [3:0][LEVEL_WIDTH-1:0]                        levels,
  input  logic [BANKS-1:0][MASTER_WIDTH-1:0]                 bank_data,
  output logic [BANKS-1:0]                                   bank_read,
  output logic [BANKS-1:0][4:0]                              bank_address,
  output logic [UPDATE_LANES-1:0]                            upd_valid,
  output logic [UPDATE_LANES-1:0][UPDATE_INDEX_WIDTH-1:0]    upd_index,
  output logic [UPDATE_LANES-1:0][UPDATE_DATA_WIDTH-1:0]     upd_data,
  output logic                                               done
);

  localparam int COUPLES = (PAIRS + 1) / 2;
  localparam int LINEAR_BEATS = 10;
  localparam int INDEX = UPDATE_INDEX_WIDTH;
  localparam int DATA = UPDATE_DATA_WIDTH;

  typedef struct packed {
    logic [1:0]            valid;
    logic [1:0][INDEX-1:0] index;
    logic [1:0][2:0]       bank;
    logic                  pair;
    logic [3:0]            beat;
    logic                  last;
  } beat_t;

  // Beat generator: pair entries two pairs at a time, then the linear values
  logic                 running;
  logic                 linear;
  logic [3:0]           couple;
  logic [3:0]           entry;
  logic [3:0]           beat;
  logic [SETTINGS-1:0]  host_pending;
  logic                 advance;

  assign advance = running & ~|host_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (advance && linear && beat == 4'(LINEAR_BEATS - 1)) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      linear <= 1'b0;
      couple <= '0;
      entry <= '0;
      beat <= '0;
    end else if (advance) begin
      if (linear) begin
        beat <= beat + 4'd1;
      end else begin
        entry <= entry + 4'd1;
        if (entry == 4'd15) begin
          couple <= couple + 4'd1;
          if (couple == 4'(COUPLES - 1)) begin
            linear <= 1'b1;
          end
        end
      end
    end
  end

  // Describe the beat. Lane 1 takes the entry eight away from lane 0's, so that
  // the two lanes never meet in one bank (pairs 0 and 1 at SPAN 3 share banks).
  beat_t      issue;
  logic [3:0] pair_low;
  logic [3:0] pair_high;
  logic [3:0] entry_high;
  logic [1:0][4:0] lane_word;

  assign pair_low = {couple[2:0], 1'b0};
  assign pair_high = {couple[2:0], 1'b1};
  assign entry_high = entry ^ 4'd8;

  always_comb begin
    issue = '0;
    issue.beat = beat;
    issue.pair = ~linear;
    issue.last = linear && beat == 4'(LINEAR_BEATS - 1);
    lane_word = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (p % 2 == 0 && pair_low == 4'(p)) begin
        issue.bank[0] = entry_bank(p, entry);
        lane_word[0] = entry_word(p, entry);
      end
      if (p % 2 == 1 && pair_high == 4'(p)) begin
        issue.bank[1] = entry_bank(p, entry_high);
        lane_word[1] = entry_word(p, entry_high);
      end
    end
    if (!advance) begin
      issue.valid = 2'b00;
    end else if (!linear) begin
      issue.valid = {pair_high < 4'(PAIRS), 1'b1};
    end else begin
      issue.valid = 2'b11;
    end
    if (!linear) begin
      issue.index[0] = INDEX'(LIVE_PAIR) + {1'b0, pair_low, entry};
      issue.index[1] = INDEX'(LIVE_PAIR) + {1'b0, pair_high, entry_high};
    end else begin
      case (beat)
        4'd6: begin
          issue.index[0] = INDEX'(LIVE_CORRECTION);
          issue.index[1] = INDEX'(LIVE_THRESHOLD);
        end
        4'd7: begin
          issue.index[0] = INDEX'(LIVE_THRESHOLD + 1);
          issue.index[1] = INDEX'(LIVE_THRESHOLD + 2);
        end
        4'd8: begin
          issue.index[0] = INDEX'(LIVE_LEVEL);
          issue.index[1] = INDEX'(LIVE_LEVEL + 1);
        end
        4'd9: begin
          issue.index[0] = INDEX'(LIVE_LEVEL + 2);
          issue.index[1] = INDEX'(LIVE_LEVEL + 3);
        end
        default: begin
          issue.index[0] = {4'd0, beat, 1'b0};
          issue.index[1] = {4'd0, beat, 1'b1};
        end
      endcase
    end
  end

  // Read both pair entries of the beat from their banks
  for (genvar b = 0; b < BANKS; b++) begin : g_read
    always_comb begin
      bank_read[b] = 1'b0;
      bank_address[b] = '0;
      for (int l = 0; l < 2; l++) begin
        if (issue.pair && issue.valid[l] && issue.bank[l] == 3'(b)) begin
          bank_read[b] = 1'b1;
          bank_address[b] = lane_word[l];
        end
      end
    end
  end

  // Stage 1: pick the tap group
  beat_t                                stage1;
  logic [2:0][LIVE_TAP_WIDTH-1:0]       group_taps;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1.valid <= '0;
    end else begin
      stage1.valid <= issue.valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1.index <= issue.index;
    stage1.bank <= issue.bank;
    stage1.pair <= issue.pair;
    stage1.beat <= issue.beat;
    stage1.last <= issue.last;
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      if (stage1.beat[3:1] == 3'(g)) begin
        group_taps <= {taps_live[3 * g + 2], taps_live[3 * g + 1], taps_live[3 * g]};
      end
    end
  end

  // Stage 2: form the table entries and pick the other linear values
  beat_t                     stage2;
  logic [TABLE_WIDTH-1:0]    plain_sum;
  logic [TABLE_WIDTH-1:0]    plus_third;
  logic [TABLE_WIDTH-1:0]    minus_third;
  logic [1:0][DATA-1:0]      direct;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2.valid <= '0;
    end else begin
      stage2.valid <= stage1.valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2.index <= stage1.index;
    stage2.bank <= stage1.bank;
    stage2.pair <= stage1.pair;
    stage2.beat <= stage1.beat;
    stage2.last <= stage1.last;
  end

  assign plain_sum = stage2.beat[0]
                     ? TABLE_WIDTH'(signed'(group_taps[0])) - TABLE_WIDTH'(signed'(group_taps[1]))
                     : TABLE_WIDTH'(signed'(group_taps[0])) + TABLE_WIDTH'(signed'(group_taps[1]));
  assign plus_third = plain_sum + TABLE_WIDTH'(signed'(group_taps[2]));
  assign minus_third = plain_sum - TABLE_WIDTH'(signed'(group_taps[2]));

  always_comb begin
    case (stage2.beat)
      4'd6: begin
        direct[0] = DATA'(signed'(correction));
        direct[1] = thresholds[0];
      end
      4'd7: begin
        direct[0] = thresholds[1];
        direct[1] = thresholds[2];
      end
      4'd8: begin
        direct[0] = levels[0];
        direct[1] = levels[1];
      end
      4'd9: begin
        direct[0] = levels[2];
        direct[1] = levels[3];
      end
      default: begin
        direct[0] = DATA'(signed'(plus_third));
        direct[1] = DATA'(signed'(minus_third));
      end
    endcase
  end

  // Stage 3: take the bank data of pair beats
  logic [1:0]                    valid3;
  logic [1:0][INDEX-1:0]         index3;
  logic [1:0][2:0]               bank3;
  logic                          pair3;
  logic                          last3;
  logic [1:0][DATA-1:0]          direct_held;
  logic [1:0][MASTER_WIDTH-1:0]  master;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid3 <= '0;
    end else begin
      valid3 <= stage2.valid;
    end
  end

  always_ff @(posedge clk) begin
    index3 <= stage2.index;
    bank3 <= stage2.bank;
    pair3 <= stage2.pair;
    last3 <= stage2.last;
    direct_held <= direct;
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (pair3) begin
        for (int b = 0; b < BANKS; b++) begin
          if (bank3[l] == 3'(b)) begin
            master[l] <= bank_data[b];
          end
        end
      end else begin
        master[l] <= MASTER_WIDTH'(signed'(direct_held[l]));
      end
    end
  end

  // Stage 4: round the pair entries and drive the lanes
  logic [1:0]                  valid4;
  logic [1:0][INDEX-1:0]       index4;
  logic                        pair4;
  logic                        last4;
  logic [1:0][PAIR_WIDTH-1:0]  pair_live;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid4 <= '0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    index4 <= index3;
    pair4 <= pair3;
    last4 <= last3;
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane_round
    veq_adapt_round u_round (
      .master (master[l]),
      .live   (pair_live[l])
    );
  end

  // Send a host THR or LVL write in a cycle without a broadcast beat
  logic                 host_send;
  logic [SETTINGS-1:0]  host_pick;
  logic [INDEX-1:0]     host_index;
  logic [DATA-1:0]      host_value;

  assign host_send = ~|valid4 & |host_pending;

  always_comb begin
    host_pick = '0;
    host_index = '0;
    host_value = '0;
    for (int s = SETTINGS - 1; s >= 0; s--) begin
      if (host_pending[s]) begin
        host_pick = '0;
        host_pick[s] = 1'b1;
        if (s < 3) begin
          host_index = INDEX'(LIVE_THRESHOLD + s);
          host_value = thresholds[s];
        end else begin
          host_index = INDEX'(LIVE_LEVEL + s - 3);
          host_value = levels[s - 3];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      host_pending <= '0;
    end else begin
      host_pending <= (host_pending & ~(host_send ? host_pick : '0)) | host_update;
    end
  end

  // Lane registers
  always_ff @(posedge clk) begin
    if (reset) begin
      upd_valid <= '0;
      done <= 1'b0;
    end else begin
      upd_valid <= host_send ? 2'b01 : valid4;
      done <= valid4[0] & last4;
    end
  end

  always_ff @(posedge clk) begin
    if (host_send) begin
      upd_index[0] <= host_index;
      upd_data[0] <= host_value;
    end else begin
      upd_index <= index4;
      for (int l = 0; l < 2; l++) begin
        upd_data[l] <= pair4 ? DATA'(signed'(pair_live[l])) : master[l][DATA-1:0];
      end
    end
  end

endmodule
