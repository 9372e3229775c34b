// MQ arithmetic decoder with its context memory loop and byte lookahead.
module jbd_mq_decoder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,

  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  output logic        byte_take,

  input  logic        cand_valid,
  input  logic        cand_spec,
  input  logic [9:0]  cand_context,   // next context if this decision is 0
  input  logic [9:0]  cand_flip,      // its bits that are set if the decision is 1
  output logic        issue,
  output logic        decision_valid,
  output logic        decision,

  output logic        ctx_read_enable,
  output logic [7:0]  ctx_read_addr,
  input  logic [31:0] ctx_rdata,
  output logic        ctx_write_enable,
  output logic [7:0]  ctx_write_addr,
  output logic [31:0] ctx_wdata,
  output logic [3:0]  ctx_byte_mask
);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    INIT,
    RUN
  } state_t;

  state_t      state;
  logic        running;
  logic [7:0]  clear_addr;

  assign running = (state == RUN);

  // ARITHMETIC STATE
  logic [15:0] a_reg;
  logic [15:0] chigh;
  logic [15:0] chigh_compare; // Chigh for the interval compares
  logic [23:0] look;          // next coded bits, first bit at the top
  logic [23:0] look_event;    // carry into Chigh due before the bit at the same place
  logic [4:0]  look_count;
  logic        prev_ff;
  logic        marker;

  // RENORMALIZATION STAGE
  logic        renorm;

  // CONTEXT READ PIPELINE
  logic        read_sent;
  logic        word_valid;
  logic [31:0] word;          // capture register at the macro
  logic [9:0]  cx;
  logic        forward;
  logic [7:0]  new_state;     // state of the last decided context
  logic        initdec;

  // WRITE-BACK REGISTERS
  logic        write_pending;
  logic [7:0]  write_addr;
  logic [3:0]  write_mask;

  // STATE BYTE
  logic [7:0]  state_byte;
  logic [7:0]  word_byte;

  always_comb begin
    case (cx[1:0])
      2'd0:    word_byte = word[7:0];
      2'd1:    word_byte = word[15:8];
      2'd2:    word_byte = word[23:16];
      default: word_byte = word[31:24];
    endcase
  end

  assign state_byte = forward ? new_state : word_byte;

  // PROBABILITY ESTIMATION TABLE
  logic [15:0] qe;
  logic [5:0]  next_lps;
  logic        switch_mps;

  function automatic logic [28:0] estimate(input logic [5:0] index);
    case (index)
      6'd0:    estimate = {16'h5601, 6'd1,  6'd1,  1'b1};
      6'd1:    estimate = {16'h3401, 6'd2,  6'd6,  1'b0};
      6'd2:    estimate = {16'h1801, 6'd3,  6'd9,  1'b0};
      6'd3:    estimate = {16'h0AC1, 6'd4,  6'd12, 1'b0};
      6'd4:    estimate = {16'h0521, 6'd5,  6'd29, 1'b0};
      6'd5:    estimate = {16'h0221, 6'd38, 6'd33, 1'b0};
      6'd6:    estimate = {16'h5601, 6'd7,  6'd6,  1'b1};
      6'd7:    estimate = {16'h5401, 6'd8,  6'd14, 1'b0};
      6'd8:    estimate = {16'h4801, 6'd9,  6'd14, 1'b0};
      6'd9:    estimate = {16'h3801, 6'd10, 6'd14, 1'b0};
      6'd10:   estimate = {16'h3001, 6'd11, 6'd17, 1'b0};
      6'd11:   estimate = {16'h2401, 6'd12, 6'd18, 1'b0};
      6'd12:   estimate = {16'h1C01, 6'd13, 6'd20, 1'b0};
      6'd13:   estimate = {16'h1601, 6'd29, 6'd21, 1'b0};
      6'd14:   estimate = {16'h5601, 6'd15, 6'd14, 1'b1};
      6'd15:   estimate = {16'h5401, 6'd16, 6'd14, 1'b0};
      6'd16:   estimate = {16'h5101, 6'd17, 6'd15, 1'b0};
      6'd17:   estimate = {16'h4801, 6'd18, 6'd16, 1'b0};
      6'd18:   estimate = {16'h3801, 6'd19, 6'd17, 1'b0};
      6'd19:   estimate = {16'h3401, 6'd20, 6'd18, 1'b0};
      6'd20:   estimate = {16'h3001, 6'd21, 6'd19, 1'b0};
      6'd21:   estimate = {16'h2801, 6'd22, 6'd19, 1'b0};
      6'd22:   estimate = {16'h2401, 6'd23, 6'd20, 1'b0};
      6'd23:   estimate = {16'h2201, 6'd24, 6'd21, 1'b0};
      6'd24:   estimate = {16'h1C01, 6'd25, 6'd22, 1'b0};
      6'd25:   estimate = {16'h1801, 6'd26, 6'd23, 1'b0};
      6'd26:   estimate = {16'h1601, 6'd27, 6'd24, 1'b0};
      6'd27:   estimate = {16'h1401, 6'd28, 6'd25, 1'b0};
      6'd28:   estimate = {16'h1201, 6'd29, 6'd26, 1'b0};
      6'd29:   estimate = {16'h1101, 6'd30, 6'd27, 1'b0};
      6'd30:   estimate = {16'h0AC1, 6'd31, 6'd28, 1'b0};
      6'd31:   estimate = {16'h09C1, 6'd32, 6'd29, 1'b0};
      6'd32:   estimate = {16'h08A1, 6'd33, 6'd30, 1'b0};
      6'd33:   estimate = {16'h0521, 6'd34, 6'd31, 1'b0};
      6'd34:   estimate = {16'h0441, 6'd35, 6'd32, 1'b0};
      6'd35:   estimate = {16'h02A1, 6'd36, 6'd33, 1'b0};
      6'd36:   estimate = {16'h0221, 6'd37, 6'd34, 1'b0};
      6'd37:   estimate = {16'h0141, 6'd38, 6'd35, 1'b0};
      6'd38:   estimate = {16'h0111, 6'd39, 6'd36, 1'b0};
      6'd39:   estimate = {16'h0085, 6'd40, 6'd37, 1'b0};
      6'd40:   estimate = {16'h0049, 6'd41, 6'd38, 1'b0};
      6'd41:   estimate = {16'h0025, 6'd42, 6'd39, 1'b0};
      6'd42:   estimate = {16'h0015, 6'd43, 6'd40, 1'b0};
      6'd43:   estimate = {16'h0009, 6'd44, 6'd41, 1'b0};
      6'd44:   estimate = {16'h0005, 6'd45, 6'd42, 1'b0};
      6'd45:   estimate = {16'h0001, 6'd45, 6'd43, 1'b0};
      default: estimate = {16'h5601, 6'd46, 6'd46, 1'b0};
    endcase
  endfunction

  logic [28:0] state_entry;

  assign state_entry = estimate(state_byte[5:0]);
  assign qe = state_entry[28:13];
  assign next_lps = state_entry[6:1];
  assign switch_mps = state_entry[0];

  // DECISION
  logic        decide;
  logic        lower_interval;
  logic [15:0] a_minus_qe;
  logic        no_renorm;
  logic        lps;
  logic        mps;

  assign decide = running & word_valid & (look_count >= 5'd15);
  assign mps = state_byte[7];

  assign a_minus_qe = a_reg - qe;

  // OUTCOME PER STATE
  // A and Chigh are compared against the Qe of every state while the state
  // byte is still being selected, and the state byte only picks the result.
  // This keeps the table and the compares off the decision loop.
  logic [15:0] qe_entry [47];
  logic [15:0] a_minus_entry [47];
  logic [46:0] below_double_entry;
  logic [46:0] lower_by_state;
  logic [46:0] no_renorm_by_state;
  logic [46:0] lps_by_state;
  logic [5:0]  state_index;

  always_comb begin
    for (int k = 0; k < 47; k++) begin
      qe_entry[k]           = estimate(6'(k))[28:13];
      a_minus_entry[k]      = a_reg - qe_entry[k];
      below_double_entry[k] = {1'b0, a_reg} < {qe_entry[k], 1'b0};
      lower_by_state[k]     = chigh_compare < qe_entry[k];
      no_renorm_by_state[k] = ~lower_by_state[k] & a_minus_entry[k][15];
      // The exchange in the upper interval inverts the meaning of A < Qe.
      lps_by_state[k]       = lower_by_state[k] ? ~below_double_entry[k] : (~a_minus_entry[k][15] & below_double_entry[k]);
    end
  end

  assign state_index = (state_byte[5:0] > 6'd46) ? 6'd46 : state_byte[5:0];
  assign lower_interval = lower_by_state[state_index];
  assign no_renorm = no_renorm_by_state[state_index];
  assign lps = lps_by_state[state_index];
  // DECISION PER BYTE
  // The decision is formed for every byte of the captured word and for the
  // forwarded state, and the byte select comes last, because the select
  // and the state byte sit on the loop through the next context address.
  logic [63:0] lps_table;
  logic [4:0]  decision_option;    // bytes 0 to 3 of the word, then the forwarded state

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      lps_table[k] = lps_by_state[(k > 46) ? 46 : k];
    end
    for (int b = 0; b < 4; b++) begin
      decision_option[b] = word[8*b + 7] ^ lps_table[word[8*b +: 6]];
    end
    decision_option[4] = new_state[7] ^ lps_table[new_state[5:0]];
  end

  assign decision = forward ? decision_option[4] : decision_option[cx[1:0]];
  assign decision_valid = decide;

  function automatic logic [3:0] leading_zeros(input logic [15:0] value);
    leading_zeros = 4'd15;
    for (int i = 0; i < 16; i++) begin
      if (value[i]) begin
        leading_zeros = 4'(15 - i);
      end
    end
  endfunction

  // DECISION OUTCOMES
  // Both outcomes of a decision are registered and the registered decision
  // picks one in the next cycle; this keeps the fanout of the decision off
  // the context loop.
  logic [7:0]  state_if_mps;
  logic [7:0]  state_if_lps;
  logic        lps_taken;
  logic        decision_taken;
  logic [7:0]  mps_state;
  logic [7:0]  lps_state;
  logic        lower_taken;
  logic [15:0] qe_taken;
  logic [15:0] a_minus_taken;
  logic [15:0] chigh_minus_taken;
  logic [3:0]  renorm_shift;

  // STATE IF MPS PER BYTE
  // Like the decision, the MPS state update is formed for every byte of the
  // word and for the forwarded state, so the byte select no longer sits in
  // front of the per-state renormalization lookup.
  logic [63:0] no_renorm_table;
  logic [7:0]  mps_option [5];    // bytes 0 to 3 of the word, then the forwarded state
  logic [7:0]  option_byte [5];

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      no_renorm_table[k] = no_renorm_by_state[(k > 46) ? 46 : k];
    end
    for (int b = 0; b < 4; b++) begin
      option_byte[b] = word[8*b +: 8];
    end
    option_byte[4] = new_state;
    for (int b = 0; b < 5; b++) begin
      mps_option[b] = no_renorm_table[option_byte[b][5:0]] ? option_byte[b] : {option_byte[b][7], 1'b0, estimate(option_byte[b][5:0])[12:7]};
    end
  end

  assign state_if_mps = forward ? mps_option[4] : mps_option[cx[1:0]];
  assign state_if_lps = {mps ^ switch_mps, 1'b0, next_lps};
  assign new_state = lps_taken ? lps_state : mps_state;

  // NEXT CONTEXT
  // The decision sets the flip bits of the speculative context straight on
  // the memory address; this is the loop that sets the decision rate.
  logic        idle_issue;
  logic [9:0]  next_cx;
  logic        forward_if_mps;
  logic        forward_if_lps;
  logic        forward_decided;

  assign idle_issue = running & ~read_sent & ~word_valid & ~renorm & ~write_pending & cand_valid & ~cand_spec;
  assign issue = (decide & cand_valid) | idle_issue;
  assign next_cx = cand_context | (cand_flip & {10{decide & decision}});
  assign forward = forward_decided & (decision_taken ? forward_if_lps : forward_if_mps);

  assign ctx_read_enable = issue;
  assign ctx_read_addr = next_cx[9:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 32'd0;
    end else begin
      word <= ctx_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sent       <= 1'b0;
      word_valid      <= 1'b0;
      cx              <= 10'd0;
      forward_decided <= 1'b0;
      forward_if_mps  <= 1'b0;
      forward_if_lps  <= 1'b0;
    end else if (start) begin
      read_sent       <= 1'b0;
      word_valid      <= 1'b0;
      forward_decided <= 1'b0;
    end else begin
      read_sent  <= issue;
      word_valid <= read_sent | (word_valid & ~decide);
      if (issue) begin
        cx              <= next_cx;
        forward_decided <= decide;
        forward_if_mps  <= (cand_context == cx);
        forward_if_lps  <= ((cand_context | cand_flip) == cx);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lps_taken         <= 1'b0;
      decision_taken    <= 1'b0;
      mps_state         <= 8'd0;
      lps_state         <= 8'd0;
      lower_taken       <= 1'b0;
      qe_taken          <= 16'd0;
      a_minus_taken     <= 16'd0;
      chigh_minus_taken <= 16'd0;
      renorm_shift      <= 4'd0;
    end else if (start) begin
      lps_taken <= 1'b0;
      mps_state <= 8'd0;
    end else if (initdec) begin
      lower_taken  <= 1'b1;
      qe_taken     <= 16'h0001;
      renorm_shift <= 4'd15;
    end else if (decide) begin
      lps_taken         <= lps;
      decision_taken    <= decision;
      mps_state         <= state_if_mps;
      lps_state         <= state_if_lps;
      lower_taken       <= lower_interval;
      qe_taken          <= qe;
      a_minus_taken     <= a_minus_qe;
      chigh_minus_taken <= chigh - qe;
      renorm_shift      <= lower_interval ? leading_zeros(qe) : leading_zeros(a_minus_qe);
    end
  end

  // WRITE-BACK AND CONTEXT CLEAR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      clear_addr    <= 8'd0;
      write_pending <= 1'b0;
      write_addr    <= 8'd0;
      write_mask    <= 4'd0;
    end else begin
      write_pending <= 1'b0;
      if (start) begin
        state      <= CLEAR;
        clear_addr <= 8'd0;
      end else if (state == CLEAR) begin
        write_pending <= 1'b1;
        write_addr    <= clear_addr;
        write_mask    <= 4'hF;
        clear_addr    <= clear_addr + 8'd1;
        if (clear_addr == 8'hFF) begin
          state <= INIT;
        end
      end else if (state == INIT) begin
        if (look_count >= 5'd15) begin
          state <= RUN;
        end
      end else if (decide) begin
        write_pending <= ~no_renorm;
        write_addr    <= cx[9:2];
        write_mask    <= 4'b0001 << cx[1:0];
      end
    end
  end

  assign ctx_write_enable = write_pending;
  assign ctx_write_addr = write_addr;
  assign ctx_wdata = {4{new_state}};
  assign ctx_byte_mask = write_mask;

  // RENORMALIZATION
  // INITDEC runs through the same stage: Chigh = 0 and A = 1 shifted by 15
  // give the 15 first code bits and A = 0x8000.
  logic [15:0] renorm_a;
  logic [15:0] renorm_chigh;
  logic [15:0] a_next;
  logic [15:0] chigh_next;
  logic [39:0] shifted_code;
  logic [38:0] shifted_event;
  logic [15:0] carry;
  logic [23:0] look_shifted;
  logic [23:0] event_shifted;
  logic [4:0]  count_shifted;

  assign initdec = (state == INIT) & (look_count >= 5'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      renorm <= 1'b0;
    end else begin
      renorm <= decide | initdec;
    end
  end

  assign renorm_a = lower_taken ? qe_taken : a_minus_taken;
  assign renorm_chigh = lower_taken ? chigh : chigh_minus_taken;

  assign shifted_code = {renorm_chigh, look} << renorm_shift;
  assign shifted_event = {15'd0, look_event} << renorm_shift;
  assign carry = {shifted_event[38:24], 1'b0};
  assign look_shifted = renorm ? shifted_code[23:0] : look;
  assign event_shifted = renorm ? shifted_event[23:0] : look_event;
  assign count_shifted = renorm ? look_count - {1'b0, renorm_shift} : look_count;

  assign a_next = renorm_a << renorm_shift;
  assign chigh_next = shifted_code[39:24] + carry;

  // T.88 holds C as its distance below A in a 32-bit register. When a
  // stuffed byte's carry lifts Chigh to A or above, that register wraps and
  // the decision takes the lower interval. The interval compares therefore
  // read a copy of Chigh that is 0 in that case, formed here so that the
  // decision loop gains no logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_reg         <= 16'h8000;
      chigh         <= 16'd0;
      chigh_compare <= 16'd0;
    end else if (start) begin
      chigh         <= 16'd0;
      chigh_compare <= 16'd0;
    end else if (renorm) begin
      a_reg         <= a_next;
      chigh         <= chigh_next;
      chigh_compare <= (chigh_next >= a_next) ? 16'd0 : chigh_next;
    end
  end

  // BYTE-IN
  // A byte after 0xFF gives 7 bits and carries its top bit into Chigh; a
  // marker (0xFF then more than 0x8F) gives 1-bits from then on without
  // consuming the stream, as T.88 BYTEIN does. Up to 8 bits a cycle come
  // in, against at most 15 used by a decision every second cycle.
  logic        room;
  logic        marker_seen;
  logic        append;
  logic [23:0] append_bits;
  logic        append_event;
  logic [3:0]  append_count;

  // The start clears the look-ahead at the same edge, so a byte taken then
  // would be lost.
  assign room = (state != IDLE) & ~start & (count_shifted <= 5'd16);
  assign marker_seen = prev_ff & (byte_data > 8'h8F);
  assign append = room & (marker | byte_valid);
  assign byte_take = room & ~marker & byte_valid & ~marker_seen;

  always_comb begin
    append_bits  = 24'd0;
    append_event = 1'b0;
    append_count = 4'd8;
    if (marker | marker_seen) begin
      append_bits = {8'hFF, 16'd0} >> count_shifted;
    end else if (prev_ff) begin
      append_bits  = {byte_data[6:0], 17'd0} >> count_shifted;
      append_event = byte_data[7];
      append_count = 4'd7;
    end else begin
      append_bits = {byte_data, 16'd0} >> count_shifted;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look       <= 24'd0;
      look_event <= 24'd0;
      look_count <= 5'd0;
      prev_ff    <= 1'b0;
      marker     <= 1'b0;
    end else if (start) begin
      look       <= 24'd0;
      look_event <= 24'd0;
      look_count <= 5'd0;
      prev_ff    <= 1'b0;
      marker     <= 1'b0;
    end else if (append) begin
      look       <= look_shifted | append_bits;
      look_event <= event_shifted | ({append_event, 23'd0} >> count_shifted);
      look_count <= count_shifted + {1'b0, append_count};
      if (marker_seen) begin
        marker <= 1'b1;
      end
      if (byte_take) begin
        prev_ff <= ~prev_ff & (byte_data == 8'hFF);
      end
    end else begin
      look       <= look_shifted;
      look_event <= event_shifted;
      look_count <= count_shifted;
    end
  end

  // ASSERTIONS
  // Port A never reads the word that port B writes at the same edge.
  always_ff @(posedge clk) begin
    if (ctx_read_enable & write_pending) begin
      assert (ctx_read_addr != write_addr);
    end
  end

endmodule
