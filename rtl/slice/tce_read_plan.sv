// ==========================================================================
// tce_read_plan.sv -- read planner from rows to reads and entries
// ==========================================================================

module tce_read_plan #(
  parameter int CONTEXTS = 20
) (
  input  logic          clk,
  input  logic          rst_n,

  // rows and headers from the row link receiver
  input  logic          row_in_valid,
  output logic          row_in_ready,
  input  logic [56:0]   row_in_addr,
  input  logic          row_in_fill,
  input  logic          row_in_last,
  input  logic          hdr_in_valid,
  output logic          hdr_in_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [223:0]  hdr_in_data,
  // verilator lint_on UNUSEDSIGNAL

  // AXI read address
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [56:0]   axi_araddr,
  input  logic          read_taken,

  // tracker entries
  output logic          entry_push,
  output logic [63:0]   entry_data,
  input  logic          entry_full,

  // descriptor context queue
  output logic          ctx_valid,
  output logic [183:0]  ctx_data,
  input  logic          ctx_pop,

  // staging bytes returned by the back end
  input  logic          release_valid,
  input  logic [9:0]    release_bytes,

  output logic          busy
);

  localparam int STAGING     = 32768;
  localparam int ENTRY_MOST  = 128 + 128 + 128 + 63;
  localparam int SETUP_LAST  = 9;
  localparam int STAGES      = 8;

  // The reservation check sees the space four pushes late, so it keeps
  // room for four entries of the largest size.
  localparam int STAGING_KEEP = 4 * ENTRY_MOST;

  typedef enum logic [1:0] {
    PHASE_FILL,
    PHASE_LEAD,
    PHASE_READ,
    PHASE_TRAIL
  } phase_t;

  // ------------------------------------------------------------------------
  // Arithmetic steps
  // ------------------------------------------------------------------------

  // One restoring division step. The remainder stays below the divisor,
  // which is at most 128, so nine bits hold the trial difference.
  function automatic logic [7:0] divide_step(input logic [7:0] remainder,
                                             input logic       dividend_bit,
                                             input logic [7:0] divisor);
    logic [8:0] shifted;
    logic [8:0] trial;
    shifted     = {remainder, dividend_bit};
    trial       = shifted - {1'b0, divisor};
    divide_step = trial[8] ? shifted[7:0] : trial[7:0];
  endfunction

  // First element offset in the next window: lo + c, less S when that
  // reaches S. The second sum is lo + c - S, which fits eight signed bits.
  function automatic logic [6:0] window_step(input logic [6:0] lo,
                                             input logic [6:0] carry,
                                             input logic [7:0] carry_less);
    logic [6:0] plain;
    logic [7:0] wrapped;
    plain       = lo + carry;
    wrapped     = {1'b0, lo} + carry_less;
    window_step = wrapped[7] ? plain : wrapped[6:0];
  endfunction

  // Tells whether x + y equals z, modulo the width, without a carry chain.
  // Where the sum is right, the carry into each bit follows from the bit
  // below and z, so every bit is checked on its own.
  function automatic logic sum_equals(input logic [56:0] x,
                                      input logic [56:0] y,
                                      input logic [56:0] z);
    logic [56:0] carry;
    carry[0]    = 1'b0;
    carry[56:1] = (x[55:0] & y[55:0]) | ((x[55:0] ^ y[55:0]) & ~z[55:0]);
    sum_equals  = (x ^ y ^ z) == carry;
  endfunction

  // ------------------------------------------------------------------------
  // Descriptor slots
  // ------------------------------------------------------------------------

  // Two slots hold the constants of the descriptor in the generator and of
  // the next one, whose rows may already be in the row pipeline.
  logic        slot_small        [2];
  logic [56:0] slot_step_add     [2];
  logic [56:0] slot_span_less    [2];
  logic [56:0] slot_join_span    [2];
  logic [7:0]  slot_divisor      [2];
  logic        slot_join_ok      [2];
  logic [15:0] slot_count        [2];
  logic [1:0]  slot_size         [2];
  logic [7:0]  slot_hi_add       [2];
  logic [6:0]  slot_carry        [2];
  logic [7:0]  slot_carry_less   [2];
  logic [10:0] slot_lead_pieces  [2];
  logic        slot_lead_none    [2];
  logic        slot_lead_one     [2];
  logic [7:0]  slot_lead_carry   [2];
  logic [10:0] slot_trail_pieces [2];
  logic        slot_trail_none   [2];
  logic        slot_trail_one    [2];
  logic [7:0]  slot_trail_carry  [2];
  logic [7:0]  slot_trail_last   [2];
  logic [11:0] slot_fill_pieces  [2];
  logic        slot_fill_one     [2];
  logic [7:0]  slot_fill_last    [2];

  // A slot is taken from its header until the generator ends the
  // descriptor's last row, and open to new rows from the end of setup until
  // its last row enters the pipeline.
  logic [1:0]  slot_taken;
  logic [1:0]  slot_open;
  logic [1:0]  slot_usable;
  logic        slot_release;
  logic        slot_release_index;
  logic        slot_close;
  logic        slot_close_index;

  // ------------------------------------------------------------------------
  // Descriptor setup
  // ------------------------------------------------------------------------

  logic         setup_busy;
  logic [3:0]   setup_cycle;
  logic         setup_slot;
  logic         header_take;
  logic         setup_done;
  logic         context_ready;

  logic [15:0]  setup_lead;
  logic [15:0]  setup_count;
  logic [15:0]  setup_trail;
  logic [56:0]  setup_step;
  logic [56:0]  setup_span;
  logic [31:0]  setup_fill;
  logic [1:0]   setup_size;
  logic [5:0]   setup_limit;
  logic [15:0]  setup_tag;
  logic [56:0]  setup_gap;
  logic [29:0]  setup_join_low;
  logic [27:0]  setup_join_high;
  logic [17:0]  setup_lead_bytes;
  logic [17:0]  setup_trail_bytes;
  logic [17:0]  setup_fill_count;
  logic [17:0]  setup_fill_bytes;
  logic [127:0] setup_pattern;
  logic [7:0]   setup_shift;
  logic         setup_shift_over;
  logic [7:0]   setup_remainder;

  logic         setup_small;
  logic [7:0]   setup_element;
  logic [17:0]  lead_less;
  logic [17:0]  trail_less;
  logic [17:0]  fill_less;
  logic         setup_iterate;

  assign hdr_in_ready  = !setup_busy && !slot_taken[setup_slot];
  assign header_take   = hdr_in_valid && hdr_in_ready;
  assign setup_done    = setup_busy && (setup_cycle == 4'(SETUP_LAST)) && context_ready;
  assign setup_iterate = (setup_cycle >= 4'd2) && (setup_cycle <= 4'd8);

  assign setup_small   = (setup_step[56:8] == '0) && !(setup_step[7] && (setup_step[6:0] != '0));
  assign setup_element = 8'd1 << setup_size;
  assign lead_less     = setup_lead_bytes - 18'd1;
  assign trail_less    = setup_trail_bytes - 18'd1;
  assign fill_less     = setup_fill_bytes - 18'd1;

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_busy  <= 1'b0;
      setup_cycle <= '0;
      setup_slot  <= 1'b0;
      slot_taken  <= '0;
      slot_open   <= '0;
    end else begin
      if (header_take) begin
        setup_busy             <= 1'b1;
        setup_cycle            <= 4'd1;
        slot_taken[setup_slot] <= 1'b1;
      end else if (setup_done) begin
        setup_busy             <= 1'b0;
        setup_cycle            <= '0;
        setup_slot             <= !setup_slot;
        slot_open[setup_slot]  <= 1'b1;
      end else if (setup_busy && (setup_cycle != 4'(SETUP_LAST))) begin
        setup_cycle <= setup_cycle + 4'd1;
      end
      if (slot_release) begin
        slot_taken[slot_release_index] <= 1'b0;
      end
      if (slot_close) begin
        slot_open[slot_close_index] <= 1'b0;
      end
    end
  end

  // header fields
  always_ff @(posedge clk) begin
    if (header_take) begin
      setup_lead  <= hdr_in_data[15:0];
      setup_count <= hdr_in_data[31:16];
      setup_trail <= hdr_in_data[47:32];
      setup_step  <= hdr_in_data[104:48];
      setup_span  <= hdr_in_data[161:105];
      setup_fill  <= hdr_in_data[193:162];
      setup_size  <= hdr_in_data[195:194];
      setup_limit <= hdr_in_data[201:196];
      setup_tag   <= hdr_in_data[217:202];
    end
  end

  // byte counts, pattern and division
  always_ff @(posedge clk) begin
    if (setup_cycle == 4'd1) begin
      setup_gap         <= setup_step - 57'(setup_element);
      setup_lead_bytes  <= 18'(setup_lead) << setup_size;
      setup_trail_bytes <= 18'(setup_trail) << setup_size;
      setup_fill_count  <= 18'(setup_lead) + 18'(setup_count) + 18'(setup_trail);
      setup_pattern     <= {124'd0, setup_size == 2'd0 ? 4'b0001 :
                                    setup_size == 2'd1 ? 4'b0011 : 4'b1111};
      setup_shift       <= setup_step[7:0];
      setup_shift_over  <= !setup_small;
      setup_remainder   <= '0;
    end else if (setup_iterate) begin
      if (!setup_shift_over && !setup_shift[7]) begin
        setup_pattern <= setup_pattern | (setup_pattern << setup_shift[6:0]);
      end
      setup_shift      <= {setup_shift[6:0], 1'b0};
      setup_shift_over <= setup_shift_over || setup_shift[7] || setup_shift[6];
      setup_remainder  <= divide_step(setup_remainder, 1'b1, setup_step[7:0]);
    end
    if (setup_cycle == 4'd2) begin
      setup_fill_bytes <= setup_fill_count << setup_size;
    end
  end

  // slot constants
  always_ff @(posedge clk) begin
    if (setup_cycle == 4'd1) begin
      slot_small[setup_slot]     <= setup_small;
      slot_step_add[setup_slot]  <= setup_small ? 57'd128 : setup_step;
      slot_span_less[setup_slot] <= setup_span - 57'd1;
      slot_divisor[setup_slot]   <= setup_step[7:0];
      slot_join_ok[setup_slot]   <= (setup_lead == '0) && (setup_trail == '0) && (setup_count != '0);
      slot_count[setup_slot]     <= setup_count;
      slot_size[setup_slot]      <= setup_size;
      slot_hi_add[setup_slot]    <= 8'd128 - setup_step[7:0] + setup_element;
    end
    if (setup_cycle == 4'd2) begin
      setup_join_low                <= 30'(setup_span[28:0]) + 30'(setup_gap[28:0]);
      setup_join_high               <= setup_span[56:29] + setup_gap[56:29];
      slot_lead_pieces[setup_slot]  <= (setup_lead_bytes == '0) ? '0 : lead_less[17:7];
      slot_lead_carry[setup_slot]   <= (setup_lead_bytes == '0) ? '0 : {1'b0, lead_less[6:0]} + 8'd1;
      slot_trail_pieces[setup_slot] <= (setup_trail_bytes == '0) ? '0 : trail_less[17:7];
      slot_trail_carry[setup_slot]  <= (setup_trail_bytes[17:7] != '0) ? 8'd128 : {1'b0, setup_trail_bytes[6:0]};
      slot_trail_last[setup_slot]   <= {1'b0, trail_less[6:0]} + 8'd1;
    end
    if (setup_cycle == 4'd3) begin
      slot_join_span[setup_slot]   <= {setup_join_high + 28'(setup_join_low[29]), setup_join_low[28:0]};
      slot_lead_none[setup_slot]   <= slot_lead_pieces[setup_slot] == '0;
      slot_lead_one[setup_slot]    <= slot_lead_pieces[setup_slot] == 11'd1;
      slot_trail_none[setup_slot]  <= slot_trail_pieces[setup_slot] == '0;
      slot_trail_one[setup_slot]   <= slot_trail_pieces[setup_slot] == 11'd1;
      slot_fill_pieces[setup_slot] <= {1'b0, fill_less[17:7]} + 12'd1;
      slot_fill_last[setup_slot]   <= {1'b0, fill_less[6:0]} + 8'd1;
    end
    if (setup_cycle == 4'd4) begin
      slot_fill_one[setup_slot] <= slot_fill_pieces[setup_slot] == 12'd1;
    end
    if (setup_cycle == 4'(SETUP_LAST)) begin
      slot_carry[setup_slot]      <= 7'(setup_step[7:0] - 8'd1 - setup_remainder);
      slot_carry_less[setup_slot] <= ~setup_remainder;
    end
  end

  // ------------------------------------------------------------------------
  // Context queue
  // ------------------------------------------------------------------------

  tce_plan_context #(
    .DEPTH (CONTEXTS),
    .WIDTH (184)
  ) u_context (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (setup_busy && (setup_cycle == 4'(SETUP_LAST))),
    .in_ready  (context_ready),
    .in_data   ({setup_tag, setup_limit, setup_size, setup_fill, setup_pattern}),
    .out_valid (ctx_valid),
    .out_ready (ctx_pop),
    .out_data  (ctx_data)
  );

  // ------------------------------------------------------------------------
  // Row intake
  // ------------------------------------------------------------------------

  // Stage fields: address 56:0, all fill 57, last row 58, first row 59,
  // slot 60.
  logic [60:0] stage_row   [STAGES];
  logic        stage_valid [STAGES];
  logic        intake_slot;
  logic        intake_first;
  logic        intake_move;
  logic        prep_advance;
  logic        generator_take;

  logic [56:0] stage_addr  [STAGES];
  logic        stage_fill  [STAGES];
  logic        stage_last  [STAGES];
  logic        stage_first [STAGES];
  logic        stage_slot  [STAGES];

  for (genvar i = 0; i < STAGES; i++) begin : g_fields
    assign stage_addr[i]  = stage_row[i][56:0];
    assign stage_fill[i]  = stage_row[i][57];
    assign stage_last[i]  = stage_row[i][58];
    assign stage_first[i] = stage_row[i][59];
    assign stage_slot[i]  = stage_row[i][60];
  end

  // A row may enter stage 1 in the last cycle of its slot's setup. The
  // constants written at that edge are first read a cycle later, and the
  // cycle saved lets descriptors of 16 rows follow each other without a gap.
  assign slot_usable[0] = slot_open[0] || (setup_done && !setup_slot);
  assign slot_usable[1] = slot_open[1] || (setup_done && setup_slot);

  assign prep_advance = !stage_valid[STAGES-1] || generator_take;
  assign intake_move  = stage_valid[0] && slot_usable[stage_slot[0]] && prep_advance;
  assign row_in_ready = !stage_valid[0] || intake_move;
  assign slot_close       = intake_move && stage_last[0];
  assign slot_close_index = stage_slot[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
      intake_slot    <= 1'b0;
      intake_first   <= 1'b1;
    end else if (row_in_ready) begin
      stage_valid[0] <= row_in_valid;
      if (row_in_valid) begin
        intake_slot  <= intake_slot ^ row_in_last;
        intake_first <= row_in_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_in_ready && row_in_valid) begin
      stage_row[0] <= {intake_slot, intake_first, row_in_last, row_in_fill, row_in_addr};
    end
  end

  // The span and divisor of the row in stage 0 are copied every cycle, so
  // stage 1 starts from registers and not from a slot choice. They settle
  // well before the slot opens.
  logic        intake_next_slot;
  logic [22:0] intake_span_less;
  logic [7:0]  intake_divisor;

  assign intake_next_slot = (row_in_ready && row_in_valid) ? intake_slot : stage_slot[0];

  always_ff @(posedge clk) begin
    intake_span_less <= slot_span_less[intake_next_slot][22:0];
    intake_divisor   <= slot_divisor[intake_next_slot];
  end

  // ------------------------------------------------------------------------
  // Row pipeline
  // ------------------------------------------------------------------------

  // The stages move together. A row enters stage 1 only while its slot is
  // open, so every stage reads settled constants.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 1; i < STAGES; i++) begin
        stage_valid[i] <= 1'b0;
      end
    end else if (prep_advance) begin
      stage_valid[1] <= stage_valid[0] && slot_usable[stage_slot[0]];
      for (int i = 2; i < STAGES; i++) begin
        stage_valid[i] <= stage_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prep_advance) begin
      for (int i = 1; i < STAGES; i++) begin
        stage_row[i] <= stage_row[i-1];
      end
    end
  end

  // stage 1: low end bits, window count, division bits 6 and 5
  //
  // A row in a small step spans below 2^23 bytes, so its windows are bits
  // 22 to 7 of the span less one, plus one, plus the carry out of the low
  // seven bits of the end.
  logic [7:0]  end_low;
  logic [16:0] row_windows;
  logic [7:0]  divisor   [1:5];
  logic [7:0]  remainder [1:5];
  logic [7:0]  end_sum;

  assign end_sum = {1'b0, stage_addr[0][6:0]} + {1'b0, intake_span_less[6:0]};

  always_ff @(posedge clk) begin
    if (prep_advance) begin
      end_low      <= end_sum;
      row_windows  <= {1'b0, intake_span_less[22:7]} + (end_sum[7] ? 17'd2 : 17'd1);
      divisor[1]   <= intake_divisor;
      remainder[1] <= divide_step(divide_step(8'd0, !stage_addr[0][6], intake_divisor),
                                  !stage_addr[0][5], intake_divisor);
    end
  end

  // stage 2: continuation and window compares
  //
  // The end and continuation of the previous row are kept as address and
  // constant, and each compare checks their sum against the row's first
  // element, so no address add of the full width is needed.
  logic [56:0] previous_addr;
  logic [56:0] previous_join_span;
  logic [49:0] previous_read_window;
  logic [49:0] previous_span_high;
  logic        previous_carry;
  logic        previous_fill;
  logic        joins;
  logic        same_window;
  logic [16:0] windows;
  logic [7:0]  hi_last [2:7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_fill <= 1'b1;
    end else if (prep_advance && stage_valid[1]) begin
      previous_fill <= stage_fill[1];
    end
  end

  always_ff @(posedge clk) begin
    if (prep_advance && stage_valid[1]) begin
      previous_addr      <= stage_addr[1];
      previous_join_span <= slot_join_span[stage_slot[1]];
      if (!stage_fill[1]) begin
        previous_read_window <= stage_addr[1][56:7];
        previous_span_high   <= slot_span_less[stage_slot[1]][56:7];
        previous_carry       <= end_low[7];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prep_advance) begin
      joins        <= !stage_first[1] && slot_join_ok[stage_slot[1]] && !stage_fill[1]
                      && !previous_fill && sum_equals(previous_addr, previous_join_span, stage_addr[1]);
      same_window  <= !stage_first[1]
                      && sum_equals({previous_read_window, previous_carry, 6'd0},
                                    {previous_span_high, previous_carry, 6'd0},
                                    {stage_addr[1][56:7], 7'd0});
      windows      <= row_windows;
      hi_last[2]   <= {1'b0, end_low[6:0]} + 8'd1;
      divisor[2]   <= divisor[1];
      remainder[2] <= divide_step(remainder[1], !stage_addr[1][4], divisor[1]);
    end
  end

  // stage 3: joining, sharing and read count
  logic        row_extends [3:7];
  logic        row_shares  [3:7];
  logic        windows_one [3:6];
  logic [16:0] reads       [3:4];

  always_ff @(posedge clk) begin
    if (prep_advance) begin
      row_extends[3] <= joins && same_window && slot_small[stage_slot[2]];
      row_shares[3]  <= !joins && same_window;
      windows_one[3] <= windows == 17'd1;
      if (!slot_small[stage_slot[2]]) begin
        reads[3] <= {1'b0, slot_count[stage_slot[2]]};
      end else if (joins && same_window) begin
        reads[3] <= windows - 17'd1;
      end else begin
        reads[3] <= windows;
      end
      hi_last[3]   <= hi_last[2];
      divisor[3]   <= divisor[2];
      remainder[3] <= divide_step(remainder[2], !stage_addr[2][3], divisor[2]);
    end
  end

  // stage 4: read count flags
  logic reads_one  [4:7];
  logic reads_two  [4:7];
  logic reads_none [4:7];

  always_ff @(posedge clk) begin
    if (prep_advance) begin
      reads[4]      <= reads[3];
      reads_one[4]  <= reads[3] == 17'd1;
      reads_two[4]  <= reads[3] == 17'd2;
      reads_none[4] <= reads[3] == 17'd0;
      divisor[4]    <= divisor[3];
      remainder[4]  <= divide_step(remainder[3], !stage_addr[3][2], divisor[3]);
    end
  end

  // stages 5 and 6: last division bits, the second window's lo and the two
  // halves of the address after the first read, joined in stage 7
  logic [16:0] reads_late [5:7];
  logic [6:0]  second_lo;
  logic [56:0] first_step;
  logic [29:0] step_low;
  logic [27:0] step_high;

  assign first_step = row_extends[5] ? 57'd256 : slot_step_add[stage_slot[5]];

  always_ff @(posedge clk) begin
    if (prep_advance) begin
      reads_late[5] <= reads[4];
      divisor[5]    <= divisor[4];
      remainder[5]  <= divide_step(remainder[4], !stage_addr[4][1], divisor[4]);
      reads_late[6] <= reads_late[5];
      second_lo     <= 7'(divisor[5] + ~divide_step(remainder[5], !stage_addr[5][0], divisor[5]));
      step_low      <= 30'(stage_addr[5][28:0]) + 30'(first_step[28:0]);
      step_high     <= stage_addr[5][56:29] + first_step[56:29];
    end
  end

  always_ff @(posedge clk) begin
    if (prep_advance) begin
      for (int i = 4; i < STAGES; i++) begin
        row_extends[i] <= row_extends[i-1];
        row_shares[i]  <= row_shares[i-1];
        hi_last[i]     <= hi_last[i-1];
      end
      for (int i = 4; i < STAGES - 1; i++) begin
        windows_one[i] <= windows_one[i-1];
      end
      for (int i = 5; i < STAGES; i++) begin
        reads_one[i]  <= reads_one[i-1];
        reads_two[i]  <= reads_two[i-1];
        reads_none[i] <= reads_none[i-1];
      end
      reads_late[7] <= reads_late[6];
    end
  end

  // stage 7: starting state of the generator
  logic [6:0]  third_lo;
  logic [56:0] start_addr;
  logic [56:0] start_addr_step;
  logic [6:0]  start_lo;
  logic [6:0]  start_next_lo;
  logic [7:0]  extend_hi;
  phase_t      start_phase;
  logic [16:0] start_count;
  logic        start_count_one;
  logic        start_double;

  assign third_lo = window_step(second_lo, slot_carry[stage_slot[6]], slot_carry_less[stage_slot[6]]);

  always_ff @(posedge clk) begin
    if (prep_advance) begin
      extend_hi <= (windows_one[6] || !row_extends[6]) ? hi_last[6]
                   : {1'b0, second_lo} + slot_hi_add[stage_slot[6]];
      start_addr_step <= {step_high + 28'(step_low[29]), step_low[28:0]};
      start_double    <= !stage_fill[6] && slot_lead_none[stage_slot[6]] && slot_small[stage_slot[6]]
                         && reads_two[6] && !row_extends[6];
      if (stage_fill[6]) begin
        start_phase     <= PHASE_FILL;
        start_count     <= {5'd0, slot_fill_pieces[stage_slot[6]]};
        start_count_one <= slot_fill_one[stage_slot[6]];
      end else if (!slot_lead_none[stage_slot[6]]) begin
        start_phase     <= PHASE_LEAD;
        start_count     <= {6'd0, slot_lead_pieces[stage_slot[6]]};
        start_count_one <= slot_lead_one[stage_slot[6]];
      end else begin
        start_phase     <= PHASE_READ;
        start_count     <= reads_late[6];
        start_count_one <= reads_one[6];
      end
      if (row_extends[6]) begin
        start_addr    <= {stage_addr[6][56:7] + 50'd1, 7'd0};
        start_lo      <= second_lo;
        start_next_lo <= third_lo;
      end else begin
        start_addr    <= stage_addr[6];
        start_lo      <= stage_addr[6][6:0];
        start_next_lo <= second_lo;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Entry generator
  // ------------------------------------------------------------------------

  // The generator emits one piece a cycle: a fill-only entry, a read entry,
  // a row's two read entries where the row starts anew over exactly two
  // windows, or, for a row that joins the previous one in the same window,
  // a new hi for the held entry together with the row's next window.
  localparam int PIECE_W = 50 + 7 + 8 + 8 + 8 + 8 + 7 + 50;

  logic        generator_busy;
  phase_t      generator_phase;
  logic [16:0] generator_count;
  logic        generator_count_one;
  logic [28:0] generator_low;
  logic [27:0] generator_high;
  logic        generator_carry;
  logic [56:0] generator_addr;
  logic [56:0] generator_step;
  logic [6:0]  generator_lo;
  logic [6:0]  generator_next_lo;
  logic [7:0]  generator_hi_last;
  logic        generator_first_read;
  logic        generator_shares;
  logic        generator_row_last;
  logic        generator_desc_first;
  logic        generator_slot;
  logic [16:0] generator_reads;
  logic        generator_reads_one;
  logic        generator_after_read;

  logic        piece_ready;
  logic        generator_go;
  logic        start;

  assign start          = !generator_busy;
  assign generator_go   = piece_ready && (generator_busy || stage_valid[STAGES-1]);
  assign generator_take = piece_ready && start && stage_valid[STAGES-1];

  // The address add of the loop is split at bit 29. The carry out of the
  // low half joins the high half at the next add, and the address takes it
  // with an increment.
  assign generator_addr = {generator_high + 28'(generator_carry), generator_low};

  // effective state
  phase_t      e_phase;
  logic [16:0] e_count;
  logic        e_count_one;
  logic [56:0] e_addr;
  logic [6:0]  e_lo;
  logic [6:0]  e_next_lo;
  logic [7:0]  e_hi_last;
  logic        e_first_read;
  logic        e_shares;
  logic        e_row_last;
  logic        e_desc_first;
  logic        e_slot;
  logic [16:0] e_reads;
  logic        e_reads_one;
  logic        e_after_read;
  logic        e_extends;
  logic        e_extend_only;
  logic        e_double;

  assign e_slot   = start ? stage_slot[STAGES-1] : generator_slot;
  assign e_double = start && start_double;

  always_comb begin
    if (start) begin
      e_phase       = start_phase;
      e_count       = start_count;
      e_count_one   = start_count_one;
      e_addr        = start_addr;
      e_lo          = start_lo;
      e_next_lo     = start_next_lo;
      e_hi_last     = hi_last[7];
      e_first_read  = 1'b1;
      e_shares      = row_shares[7];
      e_row_last    = stage_last[STAGES-1];
      e_desc_first  = stage_first[STAGES-1];
      e_reads       = reads_late[7];
      e_reads_one   = reads_one[7];
      e_after_read  = generator_after_read && !stage_first[STAGES-1];
      e_extends     = row_extends[7];
      e_extend_only = row_extends[7] && reads_none[7];
    end else begin
      e_phase       = generator_phase;
      e_count       = generator_count;
      e_count_one   = generator_count_one;
      e_addr        = generator_addr;
      e_lo          = generator_lo;
      e_next_lo     = generator_next_lo;
      e_hi_last     = generator_hi_last;
      e_first_read  = generator_first_read;
      e_shares      = generator_shares;
      e_row_last    = generator_row_last;
      e_desc_first  = generator_desc_first;
      e_reads       = generator_reads;
      e_reads_one   = generator_reads_one;
      e_after_read  = generator_after_read;
      e_extends     = 1'b0;
      e_extend_only = 1'b0;
    end
  end

  // piece
  logic        piece_read;
  logic        piece_new;
  logic        piece_share;
  logic        piece_desc_last;
  logic [6:0]  piece_lo;
  logic [7:0]  piece_hi;
  logic [7:0]  piece_lead;
  logic [7:0]  piece_trail;
  logic [7:0]  element_bytes;
  logic        row_done;

  assign element_bytes = 8'd1 << slot_size[e_slot];
  assign piece_read    = e_phase == PHASE_READ;
  assign piece_new     = !e_extend_only;

  always_comb begin
    piece_lo        = '0;
    piece_hi        = '0;
    piece_trail     = '0;
    piece_share     = 1'b0;
    piece_lead      = 8'd128;
    piece_desc_last = 1'b0;
    row_done        = e_count_one;
    case (e_phase)
      PHASE_FILL: begin
        piece_lead      = e_count_one ? slot_fill_last[e_slot] : 8'd128;
        piece_desc_last = e_count_one && e_row_last;
      end
      PHASE_LEAD: begin
        row_done = 1'b0;
      end
      PHASE_READ: begin
        if (slot_small[e_slot]) begin
          piece_lo = e_lo;
          piece_hi = e_count_one ? e_hi_last : {1'b0, e_next_lo} + slot_hi_add[e_slot];
        end else begin
          piece_lo = e_addr[6:0];
          piece_hi = {1'b0, e_addr[6:0]} + element_bytes;
        end
        piece_lead      = e_first_read ? slot_lead_carry[e_slot] : 8'd0;
        piece_trail     = (e_count_one || e_double) ? slot_trail_carry[e_slot] : 8'd0;
        piece_share     = e_first_read && e_shares && e_after_read;
        piece_desc_last = (e_count_one || e_extend_only || e_double) && slot_trail_none[e_slot]
                          && e_row_last;
        row_done        = ((e_count_one || e_double) && slot_trail_none[e_slot]) || e_extend_only;
      end
      default: begin
        piece_lead      = e_count_one ? slot_trail_last[e_slot] : 8'd128;
        piece_desc_last = e_count_one && e_row_last;
      end
    endcase
  end

  // next state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generator_busy       <= 1'b0;
      generator_after_read <= 1'b0;
    end else if (generator_go) begin
      generator_busy       <= !row_done;
      generator_after_read <= piece_read;
    end
  end

  always_ff @(posedge clk) begin
    if (generator_go) begin
      generator_slot       <= e_slot;
      generator_hi_last    <= e_hi_last;
      generator_shares     <= e_shares;
      generator_row_last   <= e_row_last;
      generator_desc_first <= 1'b0;
      generator_reads      <= e_reads;
      generator_reads_one  <= e_reads_one;
      generator_first_read <= e_first_read && !piece_read;
      generator_step       <= slot_step_add[e_slot];
      generator_lo         <= e_lo;
      generator_next_lo    <= e_next_lo;
      generator_phase      <= e_phase;
      generator_count      <= e_count - 17'd1;
      generator_count_one  <= e_count == 17'd2;
      if (e_count_one || e_double) begin
        if (e_phase == PHASE_LEAD) begin
          generator_phase     <= PHASE_READ;
          generator_count     <= e_reads;
          generator_count_one <= e_reads_one;
        end else if (e_phase == PHASE_READ) begin
          generator_phase     <= PHASE_TRAIL;
          generator_count     <= {6'd0, slot_trail_pieces[e_slot]};
          generator_count_one <= slot_trail_one[e_slot];
        end
      end
      if (start) begin
        generator_low   <= start_addr[28:0];
        generator_high  <= start_addr[56:29];
        generator_carry <= 1'b0;
      end
      if (piece_read) begin
        if (start) begin
          generator_low   <= start_addr_step[28:0];
          generator_high  <= start_addr_step[56:29];
          generator_carry <= 1'b0;
        end else begin
          {generator_carry, generator_low} <= {1'b0, generator_low} + {1'b0, generator_step[28:0]};
          generator_high                   <= generator_high + generator_step[56:29]
                                              + 28'(generator_carry);
        end
        generator_lo      <= e_next_lo;
        generator_next_lo <= window_step(e_next_lo, slot_carry[e_slot], slot_carry_less[e_slot]);
      end
    end
  end

  assign slot_release       = generator_go && row_done && e_row_last;
  assign slot_release_index = e_slot;

  // ------------------------------------------------------------------------
  // Piece queue
  // ------------------------------------------------------------------------

  // Piece fields: window 49:0, lo 56:50, hi 64:57, lead 72:65, trail
  // 80:73, extension hi 88:81, second lo 95:89, flags 103:96 (read, share,
  // first, last, new, extends, extension last, two entries), second window
  // 153:104. A piece of two entries gives the second entry its lo and
  // window, the extension hi as its hi, the trail and the last flag. The
  // second window comes from a register, so that no add follows the queue.
  logic [PIECE_W+7:0] piece_in;
  logic [PIECE_W+7:0] piece_out;
  logic               piece_valid;
  logic               piece_pop;

  assign piece_in = {start_addr_step[56:7], e_double, e_extend_only && e_row_last, e_extends,
                     piece_new, piece_desc_last, e_desc_first, piece_share, piece_read, e_next_lo,
                     extend_hi, piece_trail, piece_lead, piece_hi, piece_lo, e_addr[56:7]};

  tce_plan_skid #(
    .WIDTH (PIECE_W + 8)
  ) u_piece (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (generator_go),
    .in_ready  (piece_ready),
    .in_data   (piece_in),
    .out_valid (piece_valid),
    .out_ready (piece_pop),
    .out_data  (piece_out)
  );

  logic [49:0] p_window;
  logic [6:0]  p_lo;
  logic [7:0]  p_hi;
  logic [7:0]  p_lead;
  logic [7:0]  p_trail;
  logic [7:0]  p_extend_hi;
  logic [6:0]  p_second_lo;
  logic [49:0] p_second_window;
  logic        p_read;
  logic        p_share;
  logic        p_first;
  logic        p_last;
  logic        p_new;
  logic        p_extends;
  logic        p_extend_last;
  logic        p_double;

  assign p_window        = piece_out[49:0];
  assign p_lo            = piece_out[56:50];
  assign p_hi            = piece_out[64:57];
  assign p_lead          = piece_out[72:65];
  assign p_trail         = piece_out[80:73];
  assign p_extend_hi     = piece_out[88:81];
  assign p_second_lo     = piece_out[95:89];
  assign p_read          = piece_out[96];
  assign p_share         = piece_out[97];
  assign p_first         = piece_out[98];
  assign p_last          = piece_out[99];
  assign p_new           = piece_out[100];
  assign p_extends       = piece_out[101];
  assign p_extend_last   = piece_out[102];
  assign p_double        = piece_out[103];
  assign p_second_window = piece_out[153:104];

  // ------------------------------------------------------------------------
  // Held entry and push
  // ------------------------------------------------------------------------

  // An entry waits here until the next piece shows whether that piece shares
  // its beat. A descriptor's last entry leaves without waiting. The second
  // entry of a two-entry piece waits in the spare place and moves up as the
  // first is pushed, taking an extension popped in that cycle, so a row of
  // two new windows costs the queue no cycle.
  logic        held_valid;
  logic        held_read;
  logic        held_issue;
  logic        held_first;
  logic        held_last;
  logic [49:0] held_window;
  logic [6:0]  held_lo;
  logic [7:0]  held_hi;
  logic [7:0]  held_lead;
  logic [7:0]  held_trail;

  logic        spare_valid;
  logic        spare_last;
  logic [49:0] spare_window;
  logic [6:0]  spare_lo;
  logic [7:0]  spare_hi;
  logic [7:0]  spare_trail;
  logic        spare_move;

  logic        staging_ok;
  logic        address_ready;
  logic        read_room;
  logic        push_ok;
  logic        held_go;
  logic        next_known;
  logic [7:0]  push_hi;
  logic        push_pop_beat;

  assign next_known    = held_last || spare_valid || (piece_valid && p_new);
  assign push_ok       = !entry_full && staging_ok && (!held_issue || address_ready);
  assign held_go       = held_valid && next_known && push_ok;
  assign push_hi       = (!held_last && !spare_valid && piece_valid && p_extends) ? p_extend_hi : held_hi;
  assign push_pop_beat = held_read && (held_last || spare_valid || !(piece_valid && p_new && p_share));
  assign spare_move    = spare_valid && held_go;
  assign piece_pop     = piece_valid && (p_new ? (!held_valid || held_go) && !spare_valid : 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (piece_pop && p_new) begin
        held_valid <= 1'b1;
      end else if (held_go && !spare_valid) begin
        held_valid <= 1'b0;
      end
      if (piece_pop && p_new) begin
        spare_valid <= p_double;
      end else if (spare_move) begin
        spare_valid <= 1'b0;
      end
    end
  end

  // held place
  logic held_load;

  assign held_load = (piece_pop && p_new) || spare_move;

  always_ff @(posedge clk) begin
    if (held_load) begin
      held_read   <= spare_valid || p_read;
      held_issue  <= spare_valid || (p_read && !p_share);
      held_first  <= !spare_valid && p_first;
      held_window <= spare_valid ? spare_window : p_window;
      held_lo     <= spare_valid ? spare_lo : p_lo;
      held_lead   <= spare_valid ? 8'd0 : p_lead;
      held_trail  <= spare_valid ? spare_trail : (p_double ? 8'd0 : p_trail);
    end
    if (piece_pop && !p_new && (!spare_valid || held_go)) begin
      held_hi   <= p_extend_hi;
      held_last <= p_extend_last;
    end else if (held_load) begin
      held_hi   <= spare_valid ? spare_hi : p_hi;
      held_last <= spare_valid ? spare_last : (p_last && !p_double);
    end
  end

  // spare place
  always_ff @(posedge clk) begin
    if (piece_pop && p_new) begin
      spare_last   <= p_last;
      spare_window <= p_second_window;
      spare_lo     <= p_second_lo;
      spare_hi     <= p_extend_hi;
      spare_trail  <= p_trail;
    end else if (piece_pop && spare_valid) begin
      spare_hi   <= p_extend_hi;
      spare_last <= p_extend_last;
    end
  end

  assign entry_push = held_go;
  assign entry_data = {29'd0, held_last, held_first, held_trail, held_lead, push_hi, held_lo,
                       push_pop_beat, held_read};

  // ------------------------------------------------------------------------
  // Read address queue
  // ------------------------------------------------------------------------

  // Two places with a registered ready, as the piece queue has. The head is
  // shown on the port only while the read count has room, so the port's
  // rvalid decides one flag and not the push.
  logic [49:0] address_first;
  logic [49:0] address_second;
  logic [1:0]  address_count;
  logic [1:0]  address_count_next;
  logic        address_shown;
  logic        address_push;
  logic        address_pop;
  logic        address_held;
  logic        address_show;

  assign address_push       = held_go && held_issue;
  assign address_pop        = address_shown && axi_arready;
  assign address_ready      = !address_count[1];
  assign address_count_next = address_count + 2'(address_push) - 2'(address_pop);
  assign address_held       = address_shown && !axi_arready;
  assign address_show       = !address_held && (address_count_next != '0) && read_room;

  always_ff @(posedge clk) begin
    if (address_push && ((address_count == 2'd0) || (address_pop && (address_count == 2'd1)))) begin
      address_first <= held_window;
    end else if (address_pop) begin
      address_first <= address_second;
    end
    if (address_push && (address_count == 2'd1) && !address_pop) begin
      address_second <= held_window;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_count <= '0;
      address_shown <= 1'b0;
    end else begin
      address_count <= address_count_next;
      address_shown <= address_held || address_show;
    end
  end

  assign axi_arvalid = address_shown;
  assign axi_araddr  = {address_first, 7'd0};

  // ------------------------------------------------------------------------
  // Reads outstanding
  // ------------------------------------------------------------------------

  // Tracker space alone does not bound the reads, because the back end
  // takes entries out of the tracker before their beats arrive. A read is
  // counted from the edge that shows its address until its beat is
  // accepted at the port, and that acceptance frees the place for the
  // address shown at the same edge. The count takes both a cycle later, so
  // the late rvalid reaches only the full flag and the shown flag.
  localparam int READS = 256;

  logic [8:0] reads_open;
  logic       reads_full;
  logic       reads_at_last;
  logic       read_show_q;
  logic       read_taken_q;

  assign read_room = !reads_full || read_taken;

  always_comb begin
    case ({read_show_q, read_taken_q})
      2'b10:   reads_at_last = reads_open == 9'(READS - 2);
      2'b01:   reads_at_last = reads_open == 9'(READS);
      default: reads_at_last = reads_open == 9'(READS - 1);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_open   <= '0;
      reads_full   <= 1'b0;
      read_show_q  <= 1'b0;
      read_taken_q <= 1'b0;
    end else begin
      reads_open   <= reads_open + 9'(read_show_q) - 9'(read_taken_q);
      reads_full   <= (reads_full && !(read_taken && !address_show))
                      || (reads_at_last && address_show && !read_taken);
      read_show_q  <= address_show;
      read_taken_q <= read_taken;
    end
  end

  // ------------------------------------------------------------------------
  // Staging reservation
  // ------------------------------------------------------------------------

  logic        reserve_valid;
  logic [8:0]  reserve_bytes;
  logic [11:0] staging_change;
  logic [15:0] staging_free;

  // An entry's size is taken as it is pushed. The reservations and returns
  // of a cycle are then joined in one signed change, so the count adds two
  // terms.
  always_ff @(posedge clk) begin
    if (held_go) begin
      reserve_bytes <= 9'(held_lead) + 9'(held_trail) + 9'(push_hi) - 9'(held_lo)
                     + (held_last ? 9'd63 : 9'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_valid  <= 1'b0;
      staging_change <= '0;
      staging_free   <= 16'(STAGING);
      staging_ok     <= 1'b1;
    end else begin
      reserve_valid  <= held_go;
      staging_change <= (release_valid ? 12'(release_bytes) : 12'd0)
                      - (reserve_valid ? 12'(reserve_bytes) : 12'd0);
      staging_free   <= staging_free + 16'($signed(staging_change));
      staging_ok     <= staging_free >= 16'(STAGING_KEEP);
    end
  end

  // ------------------------------------------------------------------------
  // Activity
  // ------------------------------------------------------------------------

  logic stages_busy;

  always_comb begin
    stages_busy = 1'b0;
    for (int i = 0; i < STAGES; i++) begin
      stages_busy = stages_busy || stage_valid[i];
    end
  end

  assign busy = stages_busy || setup_busy || (slot_taken != '0) || generator_busy || piece_valid
                || held_valid || (address_count != '0) || (reads_open != '0) || ctx_valid || reserve_valid
                || (staging_change != '0)
                || (staging_free != 16'(STAGING));

endmodule
