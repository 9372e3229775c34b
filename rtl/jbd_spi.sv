// SPI mode 0 slave for register access, SCLK side of the register crossing.
module jbd_spi (
  input  logic       sclk,
  input  logic       rst_n,
  input  logic       frame_rst_n,
  input  logic       mosi,
  output logic       miso,
  output logic       request_toggle,
  output logic       request_read,
  output logic [6:0] request_addr,
  output logic [7:0] request_wdata,
  input  logic       ack_toggle,
  input  logic [7:0] read_data
);

  logic [4:0] edge_count;  // rising edges in this frame, saturating
  logic [6:0] shift_in;
  logic [7:0] shift_out;
  logic       ack_sync;

  jbd_sync u_ack_sync (
    .clk  (sclk),
    .rst_n(rst_n),
    .d    (ack_toggle),
    .q    (ack_sync)
  );

  // FRAME
  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edge_count <= 5'd0;
      shift_in   <= 7'd0;
    end else begin
      shift_in <= {shift_in[5:0], mosi};
      if (edge_count != 5'd24) begin
        edge_count <= edge_count + 5'd1;
      end
    end
  end

  // REQUEST
  // Address and data stay in place after the frame, so they are reset by RSTn
  // only and never by CSn.
  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_read   <= 1'b0;
      request_addr   <= 7'd0;
      request_wdata  <= 8'd0;
    end else begin
      if (edge_count == 5'd7) begin
        request_read <= shift_in[6];
        request_addr <= {shift_in[5:0], mosi};
        if (shift_in[6]) begin
          request_toggle <= ~request_toggle;
        end
      end
      if ((edge_count == 5'd15) && !request_read) begin
        request_wdata  <= {shift_in, mosi};
        request_toggle <= ~request_toggle;
      end
    end
  end

  // MISO
  always_ff @(negedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift_out <= 8'd0;
    end else if (edge_count == 5'd16) begin
      shift_out <= (request_read && (ack_sync == request_toggle)) ? read_data : 8'd0;
    end else begin
      shift_out <= {shift_out[6:0], 1'b0};
    end
  end

  assign miso = shift_out[7];

endmodule
