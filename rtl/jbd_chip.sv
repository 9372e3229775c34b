// Pad ring of the JBD halftone decoder around its core.
module jbd_chip (
  input  logic       CLK,
  input  logic       HCLK,
  input  logic [7:0] HDATA,
  input  logic       HVALID,
  output logic       HREADY,
  input  logic       CSn,
  input  logic       SCLK,
  input  logic       MOSI,
  output logic       MISO,
  input  logic       RSTn,
  input  logic       TEST,
  input  logic       SE,
  output logic       IRQ,
  output logic       BUSY,
  input  logic       HSYNC,
  input  logic       TOP,
  output logic       VDO,
  output logic       DOTCLK,
  output logic       LVALID
);

  logic       clk;
  logic       hclk;
  logic [7:0] hdata;
  logic       hvalid;
  logic       hready;
  logic       csn;
  logic       sclk;
  logic       mosi;
  logic       miso;
  logic       rst_n;
  logic       test_mode;
  logic       scan_enable;
  logic       irq;
  logic       busy;
  logic       hsync;
  logic       top;
  logic       vdo;
  logic       dotclk;
  logic       lvalid;

  logic [3:0] scan_out;
  logic       hready_pad;
  logic       miso_pad;
  logic       irq_pad;
  logic       busy_pad;

  // CORE
  jbd_core u_core (
    .clk        (clk),
    .hclk       (hclk),
    .sclk       (sclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_enable(scan_enable),
    .hdata      (hdata),
    .hvalid     (hvalid),
    .hready     (hready),
    .csn        (csn),
    .mosi       (mosi),
    .miso       (miso),
    .irq        (irq),
    .busy       (busy),
    .hsync      (hsync),
    .top        (top),
    .vdo        (vdo),
    .dotclk     (dotclk),
    .lvalid     (lvalid)
  );

  // SCAN OUTPUT MUXES
  // The A1 inputs start on tie cells. Scan stitching replaces each tie by the
  // last flop of chains 0 to 3.
  sg13g2_tielo u_scan_tie_0 (.L_LO(scan_out[0]));
  sg13g2_tielo u_scan_tie_1 (.L_LO(scan_out[1]));
  sg13g2_tielo u_scan_tie_2 (.L_LO(scan_out[2]));
  sg13g2_tielo u_scan_tie_3 (.L_LO(scan_out[3]));

  sg13g2_mux2_2 u_scan_mux_hready (.X(hready_pad), .A0(hready), .A1(scan_out[0]), .S(test_mode));
  sg13g2_mux2_2 u_scan_mux_miso   (.X(miso_pad),   .A0(miso),   .A1(scan_out[1]), .S(test_mode));
  sg13g2_mux2_2 u_scan_mux_irq    (.X(irq_pad),    .A0(irq),    .A1(scan_out[2]), .S(test_mode));
  sg13g2_mux2_2 u_scan_mux_busy   (.X(busy_pad),   .A0(busy),   .A1(scan_out[3]), .S(test_mode));

  // WEST PADS
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  sg13g2_IOPadIn      u_pad_hdata0 (.pad(HDATA[0]), .p2c(hdata[0]));
  sg13g2_IOPadIn      u_pad_hdata1 (.pad(HDATA[1]), .p2c(hdata[1]));
  sg13g2_IOPadIn      u_pad_hdata2 (.pad(HDATA[2]), .p2c(hdata[2]));
  sg13g2_IOPadIn      u_pad_hdata3 (.pad(HDATA[3]), .p2c(hdata[3]));
  sg13g2_IOPadIn      u_pad_hclk   (.pad(HCLK),     .p2c(hclk));
  sg13g2_IOPadIn      u_pad_hdata4 (.pad(HDATA[4]), .p2c(hdata[4]));
  sg13g2_IOPadIn      u_pad_hdata5 (.pad(HDATA[5]), .p2c(hdata[5]));
  sg13g2_IOPadIn      u_pad_hdata6 (.pad(HDATA[6]), .p2c(hdata[6]));
  sg13g2_IOPadIn      u_pad_hdata7 (.pad(HDATA[7]), .p2c(hdata[7]));
  sg13g2_IOPadIn      u_pad_hvalid (.pad(HVALID),   .p2c(hvalid));
  sg13g2_IOPadOut16mA u_pad_hready (.pad(HREADY),   .c2p(hready_pad));

  // SOUTH PADS
  sg13g2_IOPadIn         u_pad_rstn (.pad(RSTn), .p2c(rst_n));
  sg13g2_IOPadIn         u_pad_test (.pad(TEST), .p2c(test_mode));
  sg13g2_IOPadIn         u_pad_se   (.pad(SE),   .p2c(scan_enable));
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s0 ();
  sg13g2_IOPadIn         u_pad_csn  (.pad(CSn),  .p2c(csn));
  sg13g2_IOPadIn         u_pad_sclk (.pad(SCLK), .p2c(sclk));
  sg13g2_IOPadIn         u_pad_mosi (.pad(MOSI), .p2c(mosi));
  sg13g2_IOPadOut16mA    u_pad_miso (.pad(MISO), .c2p(miso_pad));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  sg13g2_IOPadOut16mA    u_pad_irq  (.pad(IRQ),  .c2p(irq_pad));
  sg13g2_IOPadOut16mA    u_pad_busy (.pad(BUSY), .c2p(busy_pad));

  // EAST PADS
  (* keep *) sg13g2_IOPadVss   u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  sg13g2_IOPadIn      u_pad_hsync  (.pad(HSYNC),  .p2c(hsync));
  sg13g2_IOPadIn      u_pad_top    (.pad(TOP),    .p2c(top));
  sg13g2_IOPadOut16mA u_pad_vdo    (.pad(VDO),    .c2p(vdo));
  sg13g2_IOPadOut16mA u_pad_dotclk (.pad(DOTCLK), .c2p(dotclk));
  sg13g2_IOPadOut16mA u_pad_lvalid (.pad(LVALID), .c2p(lvalid));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();

  // NORTH PADS
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n1 ();
  sg13g2_IOPadIn u_pad_clk (.pad(CLK), .p2c(clk));
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n2 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n2 ();

endmodule
