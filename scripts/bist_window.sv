module jbd_bist_window;

  // The window opens when the BIST enable of the first band macro rises and
  // closes when it falls, so it holds the March elements at their steady rate
  // and nothing of the bench's setup, band clear or later pages. Every macro
  // takes the same enable, and the run ends at the window's close.
  wire enable = jbd_tb.dut.\u_core.u_band0.u_sram .A_BIST_EN;

  string   dump_file;
  realtime opened = -1.0;
  realtime closed = -1.0;
  bit      open = 0;
  longint  cycles = 0;

  initial begin
    if (!$value$plusargs("bist_dump=%s", dump_file)) begin
      $display("BIST WINDOW FAIL: no +bist_dump file given");
      $finish;
    end
  end

  // OPEN
  always @(posedge enable) begin
    if (opened < 0.0) begin
      opened = $realtime;
      open = 1;
      $dumpfile(dump_file);
      $dumpvars(0, jbd_tb.dut);
    end
  end

  always @(posedge jbd_tb.clk) begin
    if (open) cycles++;
  end

  // CLOSE
  always @(negedge enable) begin
    if (open) begin
      open = 0;
      closed = $realtime;
      $dumpflush;
      $display("BIST WINDOW %0.3f %0.3f %0d", opened, closed, cycles);
      $finish;
    end
  end

  final begin
    if (closed < 0.0) $display("BIST WINDOW FAIL: the BIST enable did not rise and fall (opened at %0.3f ns)", opened);
  end

endmodule

// The macros' clock pins are powered by the state of MEN, WEN and REN at
// each rising edge. Power analysis takes those pins as independent, which
// counts a March's alternating reads and writes as a quarter of each state,
// so each BIST port counts its own states for the power script instead.
module jbd_bist_port_states (
  input wire clock,
  input wire men,
  input wire wen,
  input wire ren
);

  longint count [8];
  int     state;

  always @(posedge clock) begin
    if (jbd_tb.bist_window.open) count[{men, wen, ren}]++;
  end

  // The loop index is declared here, since a loop's own declaration opens a
  // scope that %m would name.
  final begin
    for (state = 0; state < 8; state++) begin
      $display("BIST PORT %m %0d %0d %0d %0d", state[2], state[1], state[0], count[state]);
    end
  end

endmodule

bind jbd_tb jbd_bist_window bist_window();
bind RM_IHPSG13_1P_512x64_c2_bm_bist jbd_bist_port_states port_a (A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN);
bind RM_IHPSG13_2P_256x32_c2_bm_bist jbd_bist_port_states port_a (A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN);
bind RM_IHPSG13_2P_256x32_c2_bm_bist jbd_bist_port_states port_b (B_BIST_CLK, B_BIST_MEN, B_BIST_WEN, B_BIST_REN);

