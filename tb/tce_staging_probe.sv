// ==========================================================================
// tce_staging_probe.sv -- staging reads of each slice, by bank and word
// ==========================================================================

module tce_staging_probe
  import tce_tb_pkg::*;
(
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  // The four macros of a bank are read together, so the first of them
  // stands for the bank. Instances are found by name, as for the root gates.
  string where = $sformatf("%m");
  int    slice = digit_after(where, "u_slice");
  int    bank  = find_text(where, "u_staging.") >= 0 ? digit_after(where, "g_bank[") : -1;
  bit    first = find_text(where, "g_ram[0]") >= 0;

  initial begin
    if (slice >= 0 && bank >= 0 && first) staging_banks[slice]++;
  end

  always @(posedge clk) begin
    if (slice >= 0 && bank >= 0 && first && ce_in === 1'b1 && we_in === 1'b0
        && !$isunknown(addr_in)) begin
      staging_read[slice][bank][addr_in] = cycle;
    end
  end

endmodule

bind fakeram_256x128 tce_staging_probe u_staging_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);
