`timescale 1ns/1ps

package bank_monitor_pkg;

  localparam int BANKS = 4;
  localparam int WORDS = 4096;

  bit judged;
  int monitors [BANKS];
  int reads [BANKS];
  int writes [BANKS];
  int violations;
  realtime read_time = -1;
  realtime write_time = -1;
  int read_bank;
  int write_bank;
  int last_word = -1;

  // u_bank0 to u_bank3 name the banks in the RTL and in the flat netlists alike
  function automatic int bank_of(string path);
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_bank" && path.getc(i + 6) >= "0" && path.getc(i + 6) <= "3")
        return path.getc(i + 6) - "0";
    return -1;
  endfunction

  function automatic void violation(string message);
    violations++;
    $error("bank monitor at %0.3f us: %s", $realtime / 1000.0, message);
  endfunction

endpackage

// at the pins of one 1024x64 macro
module bank_probe (
  input logic       clk,
  input logic       men,
  input logic       wen,
  input logic       ren,
  input logic [9:0] addr
);
  import bank_monitor_pkg::*;

  int bank;
  int word;

  initial begin
    bank = bank_of($sformatf("%m"));
    if (bank < 0) violation($sformatf("no bank number in %m"));
    else monitors[bank]++;
  end

  // taken mid-cycle, as the macro takes them at the next rising edge
  always @(negedge clk) begin
    if (judged && bank >= 0) begin
      if ($isunknown({men, wen, ren})) violation($sformatf("bank %0d: MEN %b WEN %b REN %b", bank, men, wen, ren));
      if (men === 1'b1) begin
        if (wen !== 1'b1 && ren !== 1'b1) violation($sformatf("bank %0d enabled for neither a write nor a read", bank));
        if (wen === 1'b1 && ren === 1'b1) violation($sformatf("bank %0d written and read in one cycle", bank));
        if (wen === 1'b1) begin
          if (write_time == $realtime) violation($sformatf("banks %0d and %0d written in one cycle", write_bank, bank));
          write_time = $realtime;
          write_bank = bank;
          writes[bank]++;
        end
        if (ren === 1'b1 && wen !== 1'b1) begin
          if (read_time == $realtime) violation($sformatf("banks %0d and %0d read in one cycle", read_bank, bank));
          read_time = $realtime;
          read_bank = bank;
          reads[bank]++;

          // the framer reads the stored words in order, from word 0 after a reset
          word = int'(addr) * BANKS + bank;
          if (last_word >= 0 && word != (last_word + 1) % WORDS && word != 0)
            violation($sformatf("bank %0d read for word %0d after word %0d", bank, word, last_word));
          last_word = word;
        end
      end
    end
  end

endmodule

bind RM_IHPSG13_1P_1024x64_c2_bm_bist bank_probe u_bank_probe (
  .clk(A_CLK),
  .men(A_MEN),
  .wen(A_WEN),
  .ren(A_REN),
  .addr(A_ADDR)
);

// the design's own bench with the bank monitor beside it
module espanola_dcc_bank_tb;
  import bank_monitor_pkg::*;

  espanola_dcc_tb bench ();

  // judged once rst_n has acted, outside test mode
  always @(bench.rst_n or bench.test_mode or bench.reset_seen) begin
    judged = bench.reset_seen && bench.rst_n === 1'b1 && bench.test_mode === 1'b0;
    if (!judged) last_word = -1;
  end

  initial begin
    #1;
    for (int b = 0; b < BANKS; b++)
      if (monitors[b] != 1) violation($sformatf("%0d monitors at bank %0d, expected 1", monitors[b], b));
  end

  // a monitor that saw no access to a bank has checked nothing there
  final begin
    bit idle;
    idle = 0;
    for (int b = 0; b < BANKS; b++) if (reads[b] == 0 || writes[b] == 0) idle = 1;
    $display("bank monitor: reads %0d %0d %0d %0d, writes %0d %0d %0d %0d, %0d violations", reads[0], reads[1],
             reads[2], reads[3], writes[0], writes[1], writes[2], writes[3], violations);
    if (idle) $display("BENCH FAIL: bank monitor saw a bank without reads or writes");
    if (violations > 0) $display("BENCH FAIL: bank monitor found %0d violations", violations);
  end

endmodule
