// ==========================================================================
// tce_entry_prep.sv -- tracker entry intake and needed-byte mask
// ==========================================================================

module tce_entry_prep #(
  parameter int SECTORS = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  // tracker head
  input  logic             head_valid,
  input  logic [63:0]      head_data,
  output logic             head_pop,

  // descriptor context queue
  input  logic             ctx_valid,
  input  logic [183:0]     ctx_data,
  output logic             ctx_pop,

  // prepared entry
  output logic             out_valid,
  input  logic             out_ready,
  output logic             out_has_read,
  output logic             out_pop_beat,
  output logic             out_desc_last,
  output logic [7:0]       out_lead,
  output logic [7:0]       out_trail,
  output logic [127:0]     out_needed,
  output logic [3:0][5:0]  out_count,
  output logic [3:0]       out_nonzero,
  output logic [7:0]       out_needed_bytes,
  output logic [7:0]       out_span,
  output logic [9:0]       out_room,
  output logic             out_fits,
  output logic [7:0]       out_group_sum,
  output logic [7:0]       out_rest_sum,
  output logic [3:0]       out_first,
  output logic [5:0]       out_first_count,
  output logic [31:0]      out_first_mask,
  output logic [14:0]      out_first_base,
  output logic             out_several,
  output logic [7:0]       out_later_group,
  output logic [7:0]       out_later_rest,
  output logic [31:0]      out_fill_word,
  output logic [15:0]      out_tag,
  output logic [5:0]       out_limit,

  // entry after the prepared one, taken when a step ends both
  output logic             after_valid,
  input  logic             after_take,
  output logic             after_has_read,
  output logic             after_pop_beat,
  output logic             after_desc_last,
  output logic [7:0]       after_lead,
  output logic [7:0]       after_trail,
  output logic [127:0]     after_needed,
  output logic [3:0][5:0]  after_count,
  output logic [3:0]       after_nonzero,
  output logic [7:0]       after_needed_bytes,
  output logic [7:0]       after_span,
  output logic [9:0]       after_room,
  output logic             after_fits,
  output logic [7:0]       after_group_sum,
  output logic [7:0]       after_rest_sum,
  output logic [31:0]      after_fill_word,
  output logic [15:0]      after_tag,
  output logic [5:0]       after_limit,

  output logic             busy
);

  // --------------------------------------------------------------------------
  // Intake buffer
  // --------------------------------------------------------------------------

  // Two raw entries are held, so the tracker pop depends on registers only.
  logic [63:0] raw_q [2];
  logic [1:0]  raw_valid_q;
  logic        raw_take;
  logic        raw_load;

  assign head_pop = head_valid & ~raw_valid_q[1];
  assign raw_load = head_pop;

  always_ff @(posedge clk) begin
    if (raw_take) begin
      raw_q[0] <= raw_valid_q[1] ? raw_q[1] : head_data;
    end else if (raw_load && !raw_valid_q[0]) begin
      raw_q[0] <= head_data;
    end
    if (raw_load && (raw_valid_q[1] || (raw_valid_q[0] && !raw_take))) begin
      raw_q[1] <= head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid_q <= 2'b00;
    end else begin
      case ({raw_load, raw_take})
        2'b10:   raw_valid_q <= {raw_valid_q[0], 1'b1};
        2'b01:   raw_valid_q <= {1'b0, raw_valid_q[1]};
        default: raw_valid_q <= raw_valid_q;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor context
  // --------------------------------------------------------------------------

  // The context of the descriptor in hand is copied out of the queue, and
  // the queue is popped one cycle later. The next context is copied in the
  // cycle that takes the last entry, so a new descriptor costs no cycle
  // unless the one before had a single entry.
  logic         context_valid_q;
  logic [183:0] context_q;
  logic         context_load;
  logic         ctx_pop_q;
  logic         mask_load;
  logic         last_taken;

  assign last_taken   = mask_load & raw_q[0][34];
  assign context_load = ctx_valid & ~ctx_pop_q & (~context_valid_q | last_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid_q <= 1'b0;
      ctx_pop_q       <= 1'b0;
    end else begin
      if (context_load) begin
        context_valid_q <= 1'b1;
      end else if (last_taken) begin
        context_valid_q <= 1'b0;
      end
      ctx_pop_q <= context_load;
    end
  end

  always_ff @(posedge clk) begin
    if (context_load) begin
      context_q <= ctx_data;
    end
  end

  // --------------------------------------------------------------------------
  // Entry fields
  // --------------------------------------------------------------------------

  logic         has_read;
  logic         pop_beat;
  logic [6:0]   lo;
  logic [7:0]   hi;
  logic [7:0]   lead;
  logic [7:0]   trail;
  logic         desc_last;
  logic [127:0] pattern;
  logic [31:0]  fill;
  logic [1:0]   size;

  assign has_read  = raw_q[0][0];
  assign pop_beat  = raw_q[0][1];
  assign lo        = raw_q[0][8:2];
  assign hi        = raw_q[0][16:9];
  assign lead      = raw_q[0][24:17];
  assign trail     = raw_q[0][32:25];
  assign desc_last = raw_q[0][34];
  assign pattern   = context_q[127:0];
  assign fill      = context_q[159:128];
  assign size      = context_q[161:160];

  // --------------------------------------------------------------------------
  // Needed bytes
  // --------------------------------------------------------------------------

  logic [127:0] shifted;
  logic [127:0] below_hi;
  logic [127:0] needed;
  logic [31:0]  fill_word;

  always_comb begin
    shifted = pattern << lo;
    for (int i = 0; i < 128; i++) begin
      below_hi[i] = 8'(i) < hi;
    end
    needed = has_read ? (shifted & below_hi) : '0;
  end

  // fill bytes by element size
  always_comb begin
    case (size)
      2'd0:    fill_word = {4{fill[7:0]}};
      2'd1:    fill_word = {2{fill[15:0]}};
      default: fill_word = fill;
    endcase
  end

  logic         mask_valid_q;
  logic         count_load;
  logic         mask_has_read_q;
  logic         mask_pop_beat_q;
  logic         mask_desc_last_q;
  logic [7:0]   mask_span_q;
  logic [7:0]   mask_lead_q;
  logic [7:0]   mask_trail_q;
  logic [8:0]   mask_fill_q;
  logic [127:0] mask_needed_q;
  logic [31:0]  mask_fill_word_q;
  logic [15:0]  mask_tag_q;
  logic [5:0]   mask_limit_q;

  assign mask_load = raw_valid_q[0] & context_valid_q & (~mask_valid_q | count_load);
  assign raw_take  = mask_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_valid_q <= 1'b0;
    end else begin
      if (mask_load) begin
        mask_valid_q <= 1'b1;
      end else if (count_load) begin
        mask_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mask_load) begin
      mask_has_read_q  <= has_read;
      mask_pop_beat_q  <= pop_beat;
      mask_desc_last_q <= desc_last;
      mask_span_q      <= hi - {1'b0, lo};
      mask_lead_q      <= lead;
      mask_trail_q     <= trail;
      mask_fill_q      <= 9'(lead) + 9'(trail);
      mask_needed_q    <= needed;
      mask_fill_word_q <= fill_word;
      mask_tag_q       <= context_q[183:168];
      mask_limit_q     <= context_q[167:162];
    end
  end

  // --------------------------------------------------------------------------
  // Sector counts
  // --------------------------------------------------------------------------

  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [2:0] nibble [8];
    for (int i = 0; i < 8; i++) begin
      nibble[i] = 3'(bits[4*i]) + 3'(bits[4*i+1]) + 3'(bits[4*i+2]) + 3'(bits[4*i+3]);
    end
    return ((6'(nibble[0]) + 6'(nibble[1])) + (6'(nibble[2]) + 6'(nibble[3])))
         + ((6'(nibble[4]) + 6'(nibble[5])) + (6'(nibble[6]) + 6'(nibble[7])));
  endfunction

  logic [3:0][5:0] count;
  logic [3:0]      nonzero;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      count[k]   = count_ones(mask_needed_q[32*k +: 32]);
      nonzero[k] = |mask_needed_q[32*k +: 32];
    end
  end

  logic         count_valid_q;
  logic         sum_load;
  logic         count_has_read_q;
  logic         count_pop_beat_q;
  logic         count_desc_last_q;
  logic [7:0]   count_span_q;
  logic [7:0]   count_lead_q;
  logic [7:0]   count_trail_q;
  logic [127:0] count_needed_q;
  logic [3:0][5:0] count_q;
  logic [9:0]   count_room_q;
  logic [3:0]   count_nonzero_q;
  logic [31:0]  count_fill_word_q;
  logic [15:0]  count_tag_q;
  logic [5:0]   count_limit_q;

  logic         skip;

  assign skip       = after_take & count_valid_q;
  assign count_load = mask_valid_q & (~count_valid_q | sum_load | skip);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid_q <= 1'b0;
    end else if (count_load) begin
      count_valid_q <= 1'b1;
    end else if (sum_load | skip) begin
      count_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (count_load) begin
      count_has_read_q  <= mask_has_read_q;
      count_pop_beat_q  <= mask_pop_beat_q;
      count_desc_last_q <= mask_desc_last_q;
      count_span_q      <= mask_span_q;
      count_lead_q      <= mask_lead_q;
      count_trail_q     <= mask_trail_q;
      count_needed_q    <= mask_needed_q;
      count_q           <= count;
      count_room_q      <= 10'd128 - 10'(mask_fill_q);
      count_nonzero_q   <= nonzero;
      count_fill_word_q <= mask_fill_word_q;
      count_tag_q       <= mask_tag_q;
      count_limit_q     <= mask_limit_q;
    end
  end

  // --------------------------------------------------------------------------
  // Entry sums
  // --------------------------------------------------------------------------

  // An entry of at most 128 bytes whose sectors fit the slots is merged in
  // one step. Otherwise its sectors fill the slots in two groups, the first
  // SECTORS sectors with needed bytes and the rest. The step plan compares
  // the needed bytes with the fill's room below 128 as it takes the entry,
  // so this stage only adds the counts.
  logic [7:0] needed_total;
  logic [2:0] sectors;
  logic [2:0] ahead [4];
  logic [7:0] group_sum;
  logic [7:0] rest_sum;

  always_comb begin
    needed_total = (8'(count_q[0]) + 8'(count_q[1])) + (8'(count_q[2]) + 8'(count_q[3]));
    sectors      = 3'(count_nonzero_q[0]) + 3'(count_nonzero_q[1]) + 3'(count_nonzero_q[2]) + 3'(count_nonzero_q[3]);
    group_sum    = '0;
    rest_sum     = '0;
    for (int k = 0; k < 4; k++) begin
      ahead[k] = '0;
      for (int j = 0; j < k; j++) begin
        ahead[k] = ahead[k] + 3'(count_nonzero_q[j]);
      end
      if (ahead[k] < 3'(SECTORS)) begin
        group_sum = group_sum + 8'(count_q[k]);
      end else begin
        rest_sum = rest_sum + 8'(count_q[k]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // First sector
  // --------------------------------------------------------------------------

  // The dispatch can take a descriptor's first sector into the free slot of
  // the previous descriptor's last step. It needs the sector ready, and the
  // sums of the groups that the rest of the entry then forms.
  logic [3:0]  first;
  logic [5:0]  first_count;
  logic [31:0] first_mask;
  logic [14:0] first_base;
  logic [7:0]  later_group;
  logic [7:0]  later_rest;

  always_comb begin
    first       = count_nonzero_q & (~count_nonzero_q + 4'd1);
    first_count = '0;
    first_mask  = '0;
    for (int k = 0; k < 4; k++) begin
      first_count = first_count | (first[k] ? count_q[k] : 6'd0);
      first_mask  = first_mask | (first[k] ? count_needed_q[32*k +: 32] : 32'd0);
    end
    for (int g = 0; g < 3; g++) begin
      first_base[5*g +: 5] = '0;
      for (int i = 0; i < 8 * (g + 1); i++) begin
        first_base[5*g +: 5] = first_base[5*g +: 5] + 5'(!first_mask[i]);
      end
    end
    later_group = '0;
    later_rest  = '0;
    for (int k = 0; k < 4; k++) begin
      if (!first[k]) begin
        if (ahead[k] <= 3'(SECTORS)) begin
          later_group = later_group + 8'(count_q[k]);
        end else begin
          later_rest = later_rest + 8'(count_q[k]);
        end
      end
    end
  end

  logic out_valid_q;

  // An entry that the dispatch takes from this stage skips the output
  // register.
  assign sum_load = count_valid_q & ~skip & (~out_valid_q | out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (sum_load) begin
      out_valid_q <= 1'b1;
    end else if (out_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_load) begin
      out_has_read     <= count_has_read_q;
      out_pop_beat     <= count_pop_beat_q;
      out_desc_last    <= count_desc_last_q;
      out_lead         <= count_lead_q;
      out_trail        <= count_trail_q;
      out_needed       <= count_needed_q;
      out_count        <= count_q;
      out_nonzero      <= count_nonzero_q;
      out_needed_bytes <= needed_total;
      out_span         <= count_span_q;
      out_room         <= count_room_q;
      out_fits         <= sectors <= 3'(SECTORS);
      out_group_sum    <= group_sum;
      out_rest_sum     <= rest_sum;
      out_first        <= first;
      out_first_count  <= first_count;
      out_first_mask   <= first_mask;
      out_first_base   <= first_base;
      out_several      <= sectors >= 3'd2;
      out_later_group  <= later_group;
      out_later_rest   <= later_rest;
      out_fill_word    <= count_fill_word_q;
      out_tag          <= count_tag_q;
      out_limit        <= count_limit_q;
    end
  end

  assign out_valid = out_valid_q;
  assign ctx_pop   = ctx_pop_q;
  assign busy      = (raw_valid_q != 2'b00) | mask_valid_q | count_valid_q | out_valid_q | ctx_pop_q;

  // entry after the prepared one
  assign after_valid        = count_valid_q;
  assign after_has_read     = count_has_read_q;
  assign after_pop_beat     = count_pop_beat_q;
  assign after_desc_last    = count_desc_last_q;
  assign after_lead         = count_lead_q;
  assign after_trail        = count_trail_q;
  assign after_needed       = count_needed_q;
  assign after_count        = count_q;
  assign after_nonzero      = count_nonzero_q;
  assign after_needed_bytes = needed_total;
  assign after_span         = count_span_q;
  assign after_room         = count_room_q;
  assign after_fits         = sectors <= 3'(SECTORS);
  assign after_group_sum    = group_sum;
  assign after_rest_sum     = rest_sum;
  assign after_fill_word    = count_fill_word_q;
  assign after_tag          = count_tag_q;
  assign after_limit        = count_limit_q;

endmodule
