// Simulation model of fakeram_256x64 with plain writes. The kit's model ORs a
// write into the old word, which makes a cleared word read back as stale bits
// in a four-state simulation. It also reads X while ce_in is low; here the
// output is inverted in such cycles instead, so that logic which takes the
// output when no read was made shows up in two-state simulation too.
//
// The model also records each append that a bank writes, for the testbench's
// bin word check: a write whose empty and overflow bits are both 0 is an
// append (a clear sets empty, a drop sets overflow). The record is the word's
// stipple phase and last primitive index, filed under the list slot of the
// entry, which is the written tail less one (the bin state table of the
// specification). Only Verilator builds keep the record; the own checks that
// run this model in Icarus do not read it.
`ifdef VERILATOR
package bank_word_monitor;
  // [28:17] stipple phase, [16:0] last primitive index, as in a list entry
  logic [28:0] appends [int][$];
endpackage
`endif

module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]    addr_in,
  input  logic          we_in,
  input  logic [63:0]  wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [63:0] mem [0:255];
`ifdef VERILATOR
  logic [21:0] append_slot;
  assign append_slot = wd_in[21:0] - 22'd1;
`endif

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
`ifdef VERILATOR
        if (!wd_in[34] && !wd_in[33]) begin
          bank_word_monitor::appends[int'(append_slot)].push_back({wd_in[63:52], wd_in[51:35]});
        end
`endif
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= ~rd_out;
    end
  end

endmodule
