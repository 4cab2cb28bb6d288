// ==========================================================================
// tce_step_ctrl.sv -- stream placement and line control of merge steps
// ==========================================================================

module tce_step_ctrl #(
  parameter int SLOTS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    advance,

  // step from the dispatch register
  input  logic                    step_valid,
  input  logic [SLOTS-1:0]        step_slot_valid,
  input  logic [SLOTS-1:0][5:0]   step_slot_count,
  input  logic                    step_half,
  input  logic [5:0]              step_offset,
  input  logic [7:0]              step_lead,
  input  logic [7:0]              step_data,
  input  logic [7:0]              step_end,
  input  logic                    step_flush,
  input  logic                    step_join,
  input  logic [31:0]             step_fill_word,
  input  logic [15:0]             step_tag,
  input  logic [5:0]              step_limit,
  input  logic [1:0]              step_status,

  // beside the compacted sectors
  output logic [SLOTS-1:0][5:0]   rotate_amount,
  output logic                    compact_step_valid,
  output logic [1:0]              compact_step_write,

  // beside the rotated sectors
  output logic                    merge_valid,
  output logic [SLOTS-1:0]        merge_slot_valid,
  output logic [SLOTS-1:0][5:0]   merge_slot_lane,
  output logic [SLOTS-1:0]        merge_slot_half,
  output logic [127:0]            merge_fill_mask,
  output logic [31:0]             merge_fill_word,
  output logic                    merge_half,
  output logic [5:0]              merge_offset,
  output logic [1:0]              merge_write,
  output logic [1:0][25:0]        merge_meta,

  output logic                    busy
);

  // --------------------------------------------------------------------------
  // Sector placement
  // --------------------------------------------------------------------------

  // A slot starts at stream offset (offset + lead + earlier slots) from the
  // step's line, below 192, so bit 6 of that sum is the parity of its line.
  // On a joined step slot 1 holds the next descriptor's first sector, which
  // starts the next line.
  logic [SLOTS-1:0][7:0] slot_start;
  logic [SLOTS-1:0][5:0] slot_lane;
  logic [SLOTS-1:0]      slot_half;

  always_comb begin
    for (int m = 0; m < SLOTS; m++) begin
      if (m == 0) begin
        slot_start[m] = {2'b00, step_offset} + step_lead;
      end else if (m == 1 && step_join) begin
        slot_start[m] = 8'd64;
      end else begin
        slot_start[m] = slot_start[m-1] + (step_slot_valid[m-1] ? 8'(step_slot_count[m-1]) : 8'd0);
      end
      slot_lane[m] = slot_start[m][5:0];
      slot_half[m] = step_half ^ slot_start[m][6];
    end
  end

  // --------------------------------------------------------------------------
  // Lines completed
  // --------------------------------------------------------------------------

  // A step ends (step_end, from the start of the step's line) below offset
  // 192, so it completes at most the step's line and the next. A
  // descriptor's last step ends at or below 128 and also writes its
  // partial last line.
  logic             write_first;
  logic             write_second;
  logic             desc_end_first;
  logic             desc_end_second;
  logic [5:0]       packet_line_q;
  logic [5:0]       index_second;
  logic             packet_end_first;
  logic             packet_end_second;
  logic [5:0]       last_bytes;
  logic [25:0]      meta_first;
  logic [25:0]      meta_second;

  always_comb begin
    write_first     = (step_end[7:6] != 2'b00) | (step_flush & (step_end != 8'd0));
    write_second    = step_end[7] | (step_flush & (step_end > 8'd64));
    desc_end_first  = step_flush & (step_end <= 8'd64);
    desc_end_second = step_flush & (step_end > 8'd64);
    last_bytes      = step_end[5:0];

    packet_end_first  = write_first & ((packet_line_q == step_limit) | desc_end_first);
    index_second      = packet_end_first ? 6'd0 : packet_line_q + 6'd1;
    packet_end_second = write_second & ((index_second == step_limit) | desc_end_second);

    meta_first  = {packet_end_first, desc_end_first, desc_end_first ? last_bytes : 6'd0, step_tag, step_status};
    meta_second = {packet_end_second, desc_end_second, desc_end_second ? last_bytes : 6'd0, step_tag, step_status};
  end

  // line count within the packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_line_q <= '0;
    end else if (advance && step_valid) begin
      if (step_flush) begin
        packet_line_q <= '0;
      end else if (write_second) begin
        packet_line_q <= packet_end_second ? 6'd0 : index_second + 6'd1;
      end else if (write_first) begin
        packet_line_q <= packet_end_first ? 6'd0 : packet_line_q + 6'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage beside the ranking
  // --------------------------------------------------------------------------

  logic                  rank_valid_q;
  logic [SLOTS-1:0]      rank_slot_valid_q;
  logic [SLOTS-1:0][5:0] rank_slot_lane_q;
  logic [SLOTS-1:0]      rank_slot_half_q;
  logic [6:0]            rank_base_q;
  logic [6:0]            rank_data_start_q;
  logic [7:0]            rank_data_q;
  logic [7:0]            rank_total_q;
  logic [31:0]           rank_fill_word_q;
  logic [1:0]            rank_write_q;
  logic [1:0][25:0]      rank_meta_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_valid_q <= 1'b0;
    end else if (advance) begin
      rank_valid_q <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && step_valid) begin
      rank_slot_valid_q <= step_slot_valid;
      rank_slot_lane_q  <= slot_lane;
      rank_slot_half_q  <= slot_half;
      rank_base_q       <= {step_half, step_offset};
      rank_data_start_q <= 7'({step_half, step_offset} + step_lead);
      rank_data_q       <= step_data;
      rank_total_q      <= step_end - {2'b00, step_offset};
      rank_fill_word_q  <= step_fill_word;
      if (step_half) begin
        rank_write_q <= {write_first, write_second};
        rank_meta_q  <= {meta_first, meta_second};
      end else begin
        rank_write_q <= {write_second, write_first};
        rank_meta_q  <= {meta_second, meta_first};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage beside the compaction
  // --------------------------------------------------------------------------

  logic                  pack_valid_q;
  logic [SLOTS-1:0]      pack_slot_valid_q;
  logic [SLOTS-1:0][5:0] pack_slot_lane_q;
  logic [SLOTS-1:0]      pack_slot_half_q;
  logic [6:0]            pack_base_q;
  logic [6:0]            pack_data_start_q;
  logic [7:0]            pack_data_stop_q;
  logic [7:0]            pack_stop_q;
  logic [31:0]           pack_fill_word_q;
  logic [1:0]            pack_write_q;
  logic [1:0][25:0]      pack_meta_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_valid_q <= 1'b0;
    end else if (advance) begin
      pack_valid_q <= rank_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && rank_valid_q) begin
      pack_slot_valid_q <= rank_slot_valid_q;
      pack_slot_lane_q  <= rank_slot_lane_q;
      pack_slot_half_q  <= rank_slot_half_q;
      pack_base_q       <= rank_base_q;
      pack_data_start_q <= rank_data_start_q;
      pack_data_stop_q  <= {1'b0, rank_data_start_q} + rank_data_q;
      pack_stop_q       <= {1'b0, rank_base_q} + rank_total_q;
      pack_fill_word_q  <= rank_fill_word_q;
      pack_write_q      <= rank_write_q;
      pack_meta_q       <= rank_meta_q;
    end
  end

  assign rotate_amount      = pack_slot_lane_q;
  assign compact_step_valid = pack_valid_q;
  assign compact_step_write = pack_write_q;

  // --------------------------------------------------------------------------
  // Fill lanes
  // --------------------------------------------------------------------------

  // Lanes are stream positions mod 128. Fill takes the step's lanes that
  // are not data lanes. Each range ends at start plus length, added a stage
  // earlier, and bit 7 of the end tells that the range wraps.
  function automatic logic [127:0] circular_range(input logic [6:0] start, input logic [7:0] stop);
    logic [127:0] below_start;
    logic [127:0] below_stop;
    for (int i = 0; i < 128; i++) begin
      below_start[i] = 7'(i) < start;
      below_stop[i]  = 7'(i) < stop[6:0];
    end
    return stop[7] ? (~below_start | below_stop) : (below_stop & ~below_start);
  endfunction

  logic [127:0] fill_mask;

  assign fill_mask = circular_range(pack_base_q, pack_stop_q)
                   & ~circular_range(pack_data_start_q, pack_data_stop_q);

  // --------------------------------------------------------------------------
  // Stage beside the rotation
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else if (advance) begin
      merge_valid <= pack_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && pack_valid_q) begin
      merge_slot_valid <= pack_slot_valid_q;
      merge_slot_lane  <= pack_slot_lane_q;
      merge_slot_half  <= pack_slot_half_q;
      merge_fill_mask  <= fill_mask;
      merge_fill_word  <= pack_fill_word_q;
      merge_half       <= pack_base_q[6];
      merge_offset     <= pack_base_q[5:0];
      merge_write      <= pack_write_q;
      merge_meta       <= pack_meta_q;
    end
  end

  assign busy = rank_valid_q | pack_valid_q | merge_valid;

endmodule
