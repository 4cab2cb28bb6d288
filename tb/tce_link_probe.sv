// ==========================================================================
// tce_link_probe.sv -- clip link words held between transfers
// ==========================================================================

module tce_link_probe
  import tce_tb_pkg::*;
(
  input logic             core_clk,
  input logic             rst_n,
  input logic [3:0]       row_valid,
  input logic [3:0][58:0] row_word,
  input logic [3:0]       hdr_valid,
  input logic [3:0][15:0] hdr_word,
  input logic             cpl_valid,
  input logic [31:0]      cpl_word
);

  // Only the clip's ports are named, so the probe binds to the RTL, to
  // netlists and to sign-off's mutant builds alike.
  initial begin
    link_probe_found++;
  end

  // ------------------------------------------------------------------------
  // Held words
  // ------------------------------------------------------------------------

  // The link registers clear at the second edge of a reset, so they must
  // read 0 from the third cycle of a reset on. After that each lane must
  // keep its reset value or its last transfer in every cycle with its valid
  // at 0. A reset of one or two cycles leaves a lane unjudged until its next
  // transfer. Lanes are sampled at falling edges, half a cycle after the
  // registers move. Nothing is judged before the first reset, when the
  // registers still hold their power-up values.
  bit             reset_seen   = 0;
  int             reset_cycles = 0;
  bit [3:0]       row_known    = '0;
  bit [3:0]       hdr_known    = '0;
  bit [3:0][58:0] row_held     = '0;
  bit [3:0][15:0] hdr_held     = '0;
  bit             cpl_known    = 0;
  bit [31:0]      cpl_held     = '0;

  always @(negedge core_clk) begin
    reset_cycles = (rst_n === 1'b1) ? 0 : reset_cycles + 1;
    if (reset_cycles >= 3) reset_seen = 1;

    for (int n = 0; n < 4; n++) begin
      if (reset_cycles >= 3) begin
        if (row_word[n] !== '0 || hdr_word[n] !== '0) begin
          fail($sformatf("row link %0d: words %h and %h in reset, not 0", n, row_word[n], hdr_word[n]));
        end
        row_known[n] = 1;
        hdr_known[n] = 1;
        row_held[n]  = '0;
        hdr_held[n]  = '0;
      end else if (reset_cycles > 0) begin
        row_known[n] = 0;
        hdr_known[n] = 0;
      end else if (reset_seen) begin
        if (row_valid[n] === 1'b1) begin
          row_known[n] = 1;
          row_held[n]  = row_word[n];
        end else if (row_known[n]) begin
          link_words_judged++;
          if (row_word[n] !== row_held[n]) begin
            fail($sformatf("row link %0d: row word moved from %h to %h with row_valid at 0",
                           n, row_held[n], row_word[n]));
          end
        end

        if (hdr_valid[n] === 1'b1) begin
          hdr_known[n] = 1;
          hdr_held[n]  = hdr_word[n];
        end else if (hdr_known[n]) begin
          link_words_judged++;
          if (hdr_word[n] !== hdr_held[n]) begin
            fail($sformatf("row link %0d: header word moved from %h to %h with row_hdr_valid at 0",
                           n, hdr_held[n], hdr_word[n]));
          end
        end
      end
    end

    // Completion link
    if (reset_cycles >= 3) begin
      if (cpl_word !== '0) fail($sformatf("completion link: word %h in reset, not 0", cpl_word));
      cpl_known = 1;
      cpl_held  = '0;
    end else if (reset_cycles > 0) begin
      cpl_known = 0;
    end else if (reset_seen && cpl_valid === 1'b1) begin
      cpl_known = 1;
      cpl_held  = cpl_word;
    end else if (cpl_known) begin
      link_words_judged++;
      if (cpl_word !== cpl_held) begin
        fail($sformatf("completion link: word moved from %h to %h with cpl_valid at 0", cpl_held, cpl_word));
      end
    end
  end

endmodule

// --------------------------------------------------------------------------
// Bind
// --------------------------------------------------------------------------

bind tce_clip tce_link_probe u_link_probe (
  .core_clk  (core_clk),
  .rst_n     (rst_n),
  .row_valid ({row3_valid, row2_valid, row1_valid, row0_valid}),
  .row_word  ({{row3_addr, row3_fill, row3_last}, {row2_addr, row2_fill, row2_last},
               {row1_addr, row1_fill, row1_last}, {row0_addr, row0_fill, row0_last}}),
  .hdr_valid ({row3_hdr_valid, row2_hdr_valid, row1_hdr_valid, row0_hdr_valid}),
  .hdr_word  ({row3_hdr_data, row2_hdr_data, row1_hdr_data, row0_hdr_data}),
  .cpl_valid (cpl_valid),
  .cpl_word  (cpl_data)
);
