// ==========================================================================
// tce_dispatch.sv -- pairs entries with beats and plans merge steps
// ==========================================================================

module tce_dispatch #(
  parameter int SECTORS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      advance,

  // prepared entry
  input  logic                      entry_valid,
  output logic                      entry_ready,
  input  logic                      entry_has_read,
  input  logic                      entry_pop_beat,
  input  logic                      entry_desc_last,
  input  logic [7:0]                entry_lead,
  input  logic [7:0]                entry_trail,
  input  logic [127:0]              entry_needed,
  input  logic [3:0][5:0]           entry_count,
  input  logic [3:0]                entry_nonzero,
  input  logic [7:0]                entry_needed_bytes,
  input  logic [7:0]                entry_span,
  input  logic [9:0]                entry_room,
  input  logic                      entry_fits,
  input  logic [7:0]                entry_group_sum,
  input  logic [7:0]                entry_rest_sum,
  input  logic [3:0]                entry_first,
  input  logic [5:0]                entry_first_count,
  input  logic [31:0]               entry_first_mask,
  input  logic [14:0]               entry_first_base,
  input  logic                      entry_several,
  input  logic [7:0]                entry_later_group,
  input  logic [7:0]                entry_later_rest,
  input  logic [31:0]               entry_fill_word,
  input  logic [15:0]               entry_tag,
  input  logic [5:0]                entry_limit,

  // entry after the prepared one
  input  logic                      after_valid,
  output logic                      after_take,
  input  logic                      after_has_read,
  input  logic                      after_pop_beat,
  input  logic                      after_desc_last,
  input  logic [7:0]                after_lead,
  input  logic [7:0]                after_trail,
  input  logic [127:0]              after_needed,
  input  logic [3:0][5:0]           after_count,
  input  logic [3:0]                after_nonzero,
  input  logic [7:0]                after_needed_bytes,
  input  logic [7:0]                after_span,
  input  logic [9:0]                after_room,
  input  logic                      after_fits,
  input  logic [7:0]                after_group_sum,
  input  logic [7:0]                after_rest_sum,
  input  logic [31:0]               after_fill_word,
  input  logic [15:0]               after_tag,
  input  logic [5:0]                after_limit,

  // response beat
  input  logic                      beat_valid,
  input  logic [1023:0]             beat_data,
  input  logic [1:0]                beat_resp,
  output logic                      beat_pop,
  output logic                      beat_pop_second,
  input  logic                      beat_next_valid,
  input  logic [1023:0]             beat_next_data,
  input  logic [1:0]                beat_next_resp,

  // step to compaction and placement
  output logic                      step_valid,
  output logic [SECTORS-1:0]        step_slot_valid,
  output logic [SECTORS-1:0][255:0] step_slot_data,
  output logic [SECTORS-1:0][31:0]  step_slot_mask,
  output logic [SECTORS-1:0][14:0]  step_slot_base,
  output logic [SECTORS-1:0][5:0]   step_slot_count,
  output logic                      step_half,
  output logic [5:0]                step_offset,
  output logic [7:0]                step_lead,
  output logic [7:0]                step_data,
  output logic [7:0]                step_end,
  output logic                      step_flush,
  output logic                      step_join,
  output logic [31:0]               step_fill_word,
  output logic [15:0]               step_tag,
  output logic [5:0]                step_limit,
  output logic [1:0]                step_status,

  // staging space returned to the read planner
  input  logic                      line_read,
  output logic                      release_valid,
  output logic [9:0]                release_bytes,

  output logic                      busy
);

  // At four sectors a slot is its own sector. Below that, slot m takes the
  // m-th sector that still has needed bytes.
  localparam bit DIRECT = SECTORS == 4;

  // --------------------------------------------------------------------------
  // Current entry
  // --------------------------------------------------------------------------

  logic            current_valid_q;
  logic            current_has_read_q;
  logic            current_pop_beat_q;
  logic            current_desc_last_q;
  logic            current_whole_q;
  logic            current_flush_q;
  logic [7:0]      current_lead_q;
  logic [7:0]      current_trail_q;
  logic [7:0]      current_total_q;
  logic [7:0]      current_group_sum_q;
  logic [7:0]      current_rest_sum_q;
  logic [3:0]      current_sectors_q;
  logic [127:0]    current_needed_q;
  logic [3:0][5:0] current_count_q;
  logic [6:0]      current_gap_q;
  logic [31:0]     current_fill_word_q;
  logic [15:0]     current_tag_q;
  logic [5:0]      current_limit_q;

  logic            half_q;
  logic [5:0]      offset_q;
  logic [7:0]      room_q;
  logic            low_q;
  logic [1:0]      status_q;

  // --------------------------------------------------------------------------
  // Step plan
  // --------------------------------------------------------------------------

  // An entry of at most 128 bytes, with no more sectors than there are
  // slots, goes in one step. A larger one goes as its leading fill, then
  // its sectors, then its trailing fill. A descriptor's last step must end
  // by offset 128 of its line, so the partial last line is written beside
  // at most one full line. When it would end later, one more step of no
  // bytes writes the last line.
  logic [1:0]               ahead [4];
  logic [SECTORS-1:0][3:0]  slot_select;
  logic [SECTORS-1:0]       slot_candidate;
  logic [SECTORS-1:0][5:0]  slot_count;
  logic [3:0]               sectors_candidate;
  logic                     whole_step;
  logic                     lead_step;
  logic                     data_step;
  logic                     trail_step;
  logic [SECTORS-1:0]       slot_take;
  logic [3:0]               sectors_left;
  logic [7:0]               lead_take;
  logic [7:0]               data_take;
  logic [7:0]               trail_take;
  logic [7:0]               step_bytes;
  logic                     bytes_done;
  logic [7:0]               end_raw;
  logic                     flush;
  logic                     flush_later;
  logic                     entry_done;
  logic                     fire;
  logic                     join_step;
  logic                     pair_step;
  logic                     take_first;
  logic                     joined;
  logic                     took_first;
  logic                     lone_step;
  logic                     lone_last;
  logic                     skipped;
  logic [7:0]               pair_bytes;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ahead[k] = 2'd0;
      for (int j = 0; j < k; j++) begin
        ahead[k] = ahead[k] + 2'(current_sectors_q[j]);
      end
    end

    sectors_candidate = '0;
    for (int m = 0; m < SECTORS; m++) begin
      for (int k = 0; k < 4; k++) begin
        if (DIRECT) begin
          slot_select[m][k] = current_sectors_q[k] & (k == m);
        end else begin
          slot_select[m][k] = current_sectors_q[k] & (ahead[k] == 2'(m));
        end
      end
      slot_candidate[m] = |slot_select[m];
      slot_count[m]     = '0;
      for (int k = 0; k < 4; k++) begin
        slot_count[m] = slot_count[m] | (slot_select[m][k] ? current_count_q[k] : 6'd0);
      end
      sectors_candidate = sectors_candidate | slot_select[m];
    end

    whole_step = current_whole_q & ~current_flush_q;
    lead_step  = ~current_whole_q & ~current_flush_q & (current_lead_q != 8'd0);
    data_step  = ~current_whole_q & ~current_flush_q & (current_lead_q == 8'd0) & (current_sectors_q != 4'd0);
    trail_step = ~current_whole_q & ~current_flush_q & (current_lead_q == 8'd0) & (current_sectors_q == 4'd0);

    slot_take    = ((whole_step | data_step) ? slot_candidate : '0) | (take_first ? SECTORS'(2) : '0);
    sectors_left = current_sectors_q & ~((whole_step | data_step) ? sectors_candidate : 4'd0);
    lead_take    = (whole_step | lead_step) ? current_lead_q : 8'd0;
    data_take    = pair_step ? pair_bytes : ((whole_step | data_step) ? current_group_sum_q : 8'd0);
    trail_take   = (whole_step | trail_step) ? current_trail_q : 8'd0;

    if (whole_step) begin
      step_bytes = current_total_q;
    end else if (lead_step) begin
      step_bytes = current_lead_q;
    end else if (data_step) begin
      step_bytes = current_group_sum_q;
    end else if (trail_step) begin
      step_bytes = current_trail_q;
    end else begin
      step_bytes = 8'd0;
    end

    bytes_done  = whole_step | trail_step | current_flush_q
                | ((lead_step | data_step) & (sectors_left == 4'd0) & (current_trail_q == 8'd0));
    end_raw     = pair_step ? ({2'b00, offset_q} + pair_bytes) : ({2'b00, offset_q} + step_bytes);
    flush_later = ~current_flush_q & bytes_done & current_desc_last_q & (step_bytes > room_q);
    flush       = current_flush_q | (bytes_done & (current_desc_last_q | lone_last) & ~flush_later);
    entry_done  = bytes_done & ~flush_later;
  end

  assign fire = advance & current_valid_q & (~current_has_read_q | beat_valid);

  // --------------------------------------------------------------------------
  // Joined descriptor step
  // --------------------------------------------------------------------------

  // At two slots, a descriptor's last step that is one sector and nothing
  // else leaves slot 1 free. The next descriptor's first sector then takes
  // it, from the beat after the head, and goes to the start of the next
  // line. The previous descriptor ends by offset 64 because its step starts
  // by offset 32, so its padded last line is the only line written, and
  // the rest of the next entry keeps its own steps.
  localparam bit JOIN = SECTORS == 2;

  logic current_single;

  assign current_single = (current_sectors_q != 4'd0)
                        & ((current_sectors_q & (current_sectors_q - 4'd1)) == 4'd0);

  assign join_step = JOIN & current_valid_q & current_desc_last_q & ~current_flush_q
                   & current_has_read_q & current_pop_beat_q & current_single
                   & (current_lead_q == 8'd0) & (current_trail_q == 8'd0) & low_q
                   & entry_valid & entry_has_read & (entry_lead == 8'd0)
                   & (entry_several | ((entry_trail == 8'd0) & ~entry_desc_last))
                   & beat_next_valid;

  assign joined = fire & join_step;

  // --------------------------------------------------------------------------
  // Paired step
  // --------------------------------------------------------------------------

  // Within a descriptor, an entry's lone last sector pairs with the next
  // entry's first sector, which follows it in the stream. The next sector
  // lies in the head beat when the two entries share it. The step ends
  // below offset 128, so it needs no check against the line.
  assign pair_step = JOIN & current_valid_q & ~current_desc_last_q & ~current_flush_q
                   & current_has_read_q & current_single
                   & (current_lead_q == 8'd0) & (current_trail_q == 8'd0)
                   & entry_valid & entry_has_read & (entry_lead == 8'd0)
                   & (entry_several | (entry_trail == 8'd0))
                   & (~current_pop_beat_q | beat_next_valid);

  // A next entry of one sector ends in the paired or joined step, and may
  // end its descriptor there. The entry after it then goes straight from
  // the intake's last stage to the current register, so the dispatch loses
  // no cycle, and both beats can be popped.
  assign lone_step  = (pair_step | join_step) & ~entry_several;
  assign lone_last  = pair_step & ~entry_several & entry_desc_last;
  assign skipped    = fire & lone_step;

  assign pair_bytes = current_group_sum_q + {2'b00, entry_first_count};
  assign take_first = join_step | pair_step;
  assign took_first = fire & take_first & ~lone_step;

  logic current_pop;

  assign current_pop     = entry_done & current_has_read_q & current_pop_beat_q;
  assign beat_pop        = fire & (current_pop | (lone_step & entry_pop_beat));
  assign beat_pop_second = fire & current_pop & lone_step & entry_pop_beat;

  // --------------------------------------------------------------------------
  // Entry and position update
  // --------------------------------------------------------------------------

  // An entry's size checks are made as it is taken, from the counts that
  // the intake adds up, so the intake's last stage only adds.
  logic       entry_whole;
  logic [7:0] entry_total;
  logic [6:0] entry_gap;
  logic       after_whole;
  logic [7:0] after_total;
  logic [6:0] after_gap;

  assign entry_whole = entry_fits && ($signed(entry_room) >= $signed({2'b00, entry_needed_bytes}));
  assign entry_total = entry_lead + entry_trail + entry_needed_bytes;
  assign entry_gap   = 7'(entry_span - entry_needed_bytes);
  assign after_whole = after_fits && ($signed(after_room) >= $signed({2'b00, after_needed_bytes}));
  assign after_total = after_lead + after_trail + after_needed_bytes;
  assign after_gap   = 7'(after_span - after_needed_bytes);

  logic [1:0] beat_status;
  logic [1:0] lone_resp;
  logic [1:0] lone_status;
  logic [1:0] pair_status;
  logic [1:0] step_status_next;

  assign entry_ready = ~current_valid_q | (fire & entry_done);

  // The current register also takes the entry after the prepared one while
  // the intake's output register is empty, as it is for a cycle after a
  // step that ends two entries.
  logic load_after;

  assign load_after = skipped | ~entry_valid;
  assign after_take = entry_ready & load_after;

  // OKAY and EXOKAY count as 0, and DECERR (3) outranks SLVERR (2). A
  // paired entry that ends in the step adds its own beat's status, and a
  // joined one starts its descriptor's status.
  assign beat_status = (current_has_read_q && beat_resp[1]) ? beat_resp : 2'd0;
  assign lone_resp   = current_pop_beat_q ? beat_next_resp : beat_resp;
  assign lone_status = (lone_step && lone_resp[1]) ? lone_resp : 2'd0;
  assign pair_status = (pair_step && (lone_status > beat_status)) ? lone_status : beat_status;

  assign step_status_next = (pair_status > status_q) ? pair_status : status_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid_q <= 1'b0;
    end else if (entry_ready) begin
      current_valid_q <= load_after ? after_valid : entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_ready && load_after) begin
      current_has_read_q     <= after_has_read;
      current_pop_beat_q     <= after_pop_beat;
      current_desc_last_q    <= after_desc_last;
      current_whole_q        <= after_whole;
      current_flush_q        <= 1'b0;
      current_lead_q         <= after_lead;
      current_trail_q        <= after_trail;
      current_total_q        <= after_total;
      current_group_sum_q    <= after_group_sum;
      current_rest_sum_q     <= after_rest_sum;
      current_needed_q       <= after_needed;
      current_count_q        <= after_count;
      current_gap_q          <= after_gap;
      current_fill_word_q    <= after_fill_word;
      current_tag_q          <= after_tag;
      current_limit_q        <= after_limit;
      current_sectors_q      <= after_nonzero;
    end else if (entry_ready && entry_valid) begin
      current_has_read_q     <= entry_has_read;
      current_pop_beat_q     <= entry_pop_beat;
      current_desc_last_q    <= entry_desc_last;
      current_whole_q        <= entry_whole & ~took_first;
      current_flush_q        <= 1'b0;
      current_lead_q         <= entry_lead;
      current_trail_q        <= entry_trail;
      current_total_q        <= entry_total;
      current_group_sum_q    <= took_first ? entry_later_group : entry_group_sum;
      current_rest_sum_q     <= took_first ? entry_later_rest : entry_rest_sum;
      current_needed_q       <= entry_needed;
      current_count_q        <= entry_count;
      current_gap_q          <= entry_gap;
      current_fill_word_q    <= entry_fill_word;
      current_tag_q          <= entry_tag;
      current_limit_q        <= entry_limit;
      current_sectors_q      <= took_first ? (entry_nonzero & ~entry_first) : entry_nonzero;
    end else if (fire) begin
      current_whole_q   <= 1'b0;
      current_flush_q   <= flush_later;
      current_lead_q    <= current_lead_q - lead_take;
      current_trail_q   <= current_trail_q - trail_take;
      current_sectors_q <= sectors_left;
      if (data_step) begin
        current_group_sum_q <= current_rest_sum_q;
      end
    end
  end

  // Only the parity of the stream line is kept, because it names the bank.
  // A step ends below offset 192, so bit 6 of its end is the parity of the
  // lines it crossed. A descriptor's last step pads to the end of its line,
  // so the next descriptor starts on a new line, after its first sector
  // when the step joined it. The room left before offset 128, and whether
  // the offset is at most 32, are kept beside the offset, so the checks of
  // a descriptor's last step need no adder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_q   <= 1'b0;
      offset_q <= '0;
      room_q   <= 8'd128;
      low_q    <= 1'b1;
      status_q <= '0;
    end else if (fire) begin
      if (flush) begin
        half_q   <= half_q ^ end_raw[6] ^ (end_raw[5:0] != 6'd0);
        offset_q <= joined ? entry_first_count : '0;
        room_q   <= joined ? 8'd128 - {2'b00, entry_first_count} : 8'd128;
        low_q    <= 1'b1;
        status_q <= joined ? lone_status : '0;
      end else begin
        half_q   <= half_q ^ end_raw[6];
        offset_q <= end_raw[5:0];
        room_q   <= 8'd128 - {2'b00, end_raw[5:0]};
        low_q    <= end_raw[5:0] <= 6'd32;
        status_q <= step_status_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Step register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid      <= 1'b0;
      step_slot_valid <= '0;
    end else if (advance) begin
      step_valid      <= fire;
      step_slot_valid <= fire ? slot_take : '0;
    end
  end

  logic [3:0][14:0]          sector_base;
  logic [SECTORS-1:0][255:0] slot_data;
  logic [SECTORS-1:0][31:0]  slot_mask;
  logic [SECTORS-1:0][14:0]  slot_base;

  // The bytes not needed below groups 1 to 3 of 8 bytes in each sector go
  // with the step, so the compaction's first stage only counts within a
  // group, and its long wires start at registers.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int g = 0; g < 3; g++) begin
        sector_base[k][5*g +: 5] = '0;
        for (int i = 0; i < 8 * (g + 1); i++) begin
          sector_base[k][5*g +: 5] = sector_base[k][5*g +: 5] + 5'(!current_needed_q[32*k + i]);
        end
      end
    end
  end

  // Slot 1 takes the next entry's first sector whenever the current entry
  // leaves it empty, from the head beat when the two entries share it and
  // from the beat after the head otherwise. It is loaded only on a joined
  // or paired step, so the step decision selects no data.
  always_comb begin
    logic [3:0] head_select;
    logic [3:0] next_select;
    for (int m = 0; m < SECTORS; m++) begin
      if (DIRECT) begin
        slot_data[m] = beat_data[256*m +: 256];
        slot_mask[m] = current_needed_q[32*m +: 32];
        slot_base[m] = sector_base[m];
      end else begin
        head_select = slot_select[m];
        next_select = '0;
        slot_mask[m] = '0;
        slot_base[m] = '0;
        for (int k = 0; k < 4; k++) begin
          slot_mask[m] = slot_mask[m] | ({32{slot_select[m][k]}} & current_needed_q[32*k +: 32]);
          slot_base[m] = slot_base[m] | ({15{slot_select[m][k]}} & sector_base[k]);
        end
        if (JOIN && m == 1 && !slot_candidate[1]) begin
          head_select  = entry_first & {4{~current_pop_beat_q}};
          next_select  = entry_first & {4{current_pop_beat_q}};
          slot_mask[m] = entry_first_mask;
          slot_base[m] = entry_first_base;
        end
        slot_data[m] = '0;
        for (int k = 0; k < 4; k++) begin
          slot_data[m] = slot_data[m] | ({256{head_select[k]}} & beat_data[256*k +: 256])
                       | ({256{next_select[k]}} & beat_next_data[256*k +: 256]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < SECTORS; m++) begin
      if (fire && slot_take[m]) begin
        step_slot_data[m]  <= slot_data[m];
        step_slot_mask[m]  <= slot_mask[m];
        step_slot_base[m]  <= slot_base[m];
        step_slot_count[m] <= (JOIN && m == 1 && !slot_candidate[1]) ? entry_first_count : slot_count[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      step_half      <= half_q;
      step_offset    <= offset_q;
      step_lead      <= lead_take;
      step_data      <= data_take;
      step_end       <= end_raw;
      step_flush     <= flush;
      step_join      <= joined;
      step_fill_word <= current_fill_word_q;
      step_tag       <= current_tag_q;
      step_limit     <= current_limit_q;
      step_status    <= step_status_next;
    end
  end

  // --------------------------------------------------------------------------
  // Staging release
  // --------------------------------------------------------------------------

  // An entry returns its reserved bytes that were not needed, and its last
  // line's padding reservation less the padding used, one cycle after its
  // last step. Each line read out returns 64 bytes.
  logic       unused_valid_q;
  logic [7:0] unused_gap_q;
  logic [6:0] unused_pad_q;
  logic [9:0] release_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unused_valid_q <= 1'b0;
    end else begin
      unused_valid_q <= fire & entry_done;
    end
  end

  always_ff @(posedge clk) begin
    if (fire && entry_done) begin
      unused_gap_q <= 8'(current_gap_q) + (lone_step ? 8'(entry_gap) : 8'd0);
      if (!current_desc_last_q && !lone_last) begin
        unused_pad_q <= 7'd0;
      end else if (end_raw[5:0] == 6'd0) begin
        unused_pad_q <= 7'd63;
      end else begin
        unused_pad_q <= 7'(end_raw[5:0] - 6'd1);
      end
    end
  end

  assign release_next = (unused_valid_q ? 10'(unused_gap_q) + 10'(unused_pad_q) : 10'd0)
                      + (line_read ? 10'd64 : 10'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_bytes <= '0;
    end else begin
      release_valid <= line_read | (unused_valid_q & ((unused_gap_q != '0) | (unused_pad_q != '0)));
      release_bytes <= release_next;
    end
  end

  assign busy = current_valid_q | step_valid | unused_valid_q | release_valid;

endmodule
