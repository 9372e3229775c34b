// March C- sequencer issuing one memory operation per cycle.
module jbd_bist_march #(
  parameter int ADDR_BITS = 9,
  parameter int PASSES    = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 active,
  output logic                 operation,
  output logic                 write,
  output logic                 read,
  output logic                 value,
  output logic [ADDR_BITS-1:0] addr,
  output logic                 pass,
  output logic                 finished
);

  localparam logic [ADDR_BITS-1:0] ADDR_LAST = {ADDR_BITS{1'b1}};

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_LEAD,
    STEP_MARCH,
    STEP_TAIL
  } step_t;

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  step_t      step;
  logic [2:0] element;
  logic       second;  // second operation of a two-operation element

  logic       two_operations;
  logic       descending;
  logic       address_done;
  logic       element_done;
  logic       final_pass;
  logic [2:0] element_next;

  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign descending     = (element == 3'd3) || (element == 3'd4);
  assign address_done   = ~two_operations | second;
  assign element_done   = address_done && (descending ? (addr == '0) : (addr == ADDR_LAST));
  assign final_pass     = (PASSES == 1) || pass;
  assign element_next   = element + 3'd1;

  // OPERATION
  assign active    = (step != STEP_IDLE);
  assign operation = (step == STEP_MARCH);
  assign write     = (element == 3'd0) || second;
  assign read      = ~write;
  assign value     = ((element == 3'd1) || (element == 3'd3)) ? second :
                     ((element == 3'd2) || (element == 3'd4)) ? ~second : 1'b0;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step     <= STEP_IDLE;
      element  <= 3'd0;
      second   <= 1'b0;
      addr     <= '0;
      pass     <= 1'b0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      case (step)
        STEP_IDLE: begin
          if (start) begin
            step    <= STEP_LEAD;
            element <= 3'd0;
            second  <= 1'b0;
            addr    <= '0;
            pass    <= 1'b0;
          end
        end
        STEP_LEAD: begin
          step <= STEP_MARCH;
        end
        STEP_MARCH: begin
          if (!address_done) begin
            second <= 1'b1;
          end else if (!element_done) begin
            second <= 1'b0;
            addr   <= descending ? addr - 1'b1 : addr + 1'b1;
          end else if (element != 3'd5) begin
            second  <= 1'b0;
            element <= element_next;
            addr    <= ((element_next == 3'd3) || (element_next == 3'd4)) ? ADDR_LAST : '0;
          end else if (!final_pass) begin
            second  <= 1'b0;
            element <= 3'd0;
            addr    <= '0;
            pass    <= 1'b1;
          end else begin
            step <= STEP_TAIL;
          end
        end
        default: begin
          step     <= STEP_IDLE;
          finished <= 1'b1;
        end
      endcase
    end
  end

endmodule
