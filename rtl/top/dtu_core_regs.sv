// Core registers and slot commit
module dtu_core_regs (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            access_valid,
  input  logic [9:0]      access_addr,
  input  logic            access_write,
  input  logic [31:0]     access_wdata,
  input  logic [179:0]    access_slot,
  output logic            access_done,
  output logic            access_error,
  output logic [31:0]     access_rdata,
  output logic            base_write,
  output logic            base_high,
  output logic [4:0]      base_msg,
  output logic [31:0]     base_value,
  input  logic [47:0]     base_read_value,
  output logic            target_write,
  output logic [4:0]      target_msg,
  output logic [31:0]     target_value,
  input  logic [31:0]     target_read_value,
  input  logic [7:0]      err_valid,
  input  logic [7:0][2:0] err_code,
  input  logic [7:0][4:0] err_msg,
  input  logic            length_error,
  input  logic [4:0]      length_error_msg,
  input  logic            refuse,
  output logic            cfg_valid,
  output logic [2:0]      cfg_slot,
  output logic [3:0]      cfg_field,
  output logic [47:0]     cfg_value
);

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_SETUP,
    SEQ_STEP,
    SEQ_SEND
  } seq_state_t;

  logic         is_interval;
  logic         is_err_flags;
  logic         is_err_last;
  logic         is_commit;
  logic         is_msg;
  logic [1:0]   msg_reg;
  logic         interval_ok;
  logic         commit_ok;
  logic [31:0]  read_data;
  logic [4:0]   interval;
  logic [6:1]   flags;
  logic [6:1]   flag_set;
  logic [6:1]   flag_clear;
  logic         last_valid;
  logic [2:0]   last_code;
  logic [4:0]   last_msg;
  logic         error_seen;
  logic [2:0]   error_code;
  logic [4:0]   error_msg;
  seq_state_t   seq_state;
  logic [1:0]   phase;
  logic [3:0]   step;
  logic [3:0]   index;
  logic [179:0] operands;
  logic         operand_clk;
  logic [2:0]   commit_slot;
  logic [11:0]  c0;
  logic [15:0]  b0;
  logic [11:0]  c1;
  logic [15:0]  b1;
  logic [15:0]  b2;
  logic [31:0]  s0;
  logic [31:0]  s1;
  logic [31:0]  s2;
  logic [47:0]  acc;
  logic [47:0]  acc_next;
  logic [47:0]  negative_s1;
  logic [47:0]  multiplicand;
  logic [11:0]  multiplier;
  logic         multiply_clk;
  logic [47:0]  next_plane_stride;
  logic [32:0]  row_bytes;
  logic [32:0]  last_row_bytes;
  logic [32:0]  plane_bytes;
  logic         send_valid;
  logic         interval_write;
  logic [3:0]   send_field;
  logic [47:0]  send_value;

  // decode the word address
  assign is_interval = access_addr == 10'h001;
  assign is_err_flags = access_addr == 10'h002;
  assign is_err_last = access_addr == 10'h003;
  assign is_commit = access_addr[9:6] == 4'h1 && access_addr[2:0] == 3'd6;
  assign is_msg = access_addr[9:7] == 3'b010;
  assign msg_reg = access_addr[1:0];

  // unpack the slot copy
  assign c0 = operands[11:0];
  assign b0 = operands[27:12];
  assign c1 = operands[39:28];
  assign b1 = operands[55:40];
  assign b2 = operands[83:68];
  assign s0 = operands[115:84];
  assign s1 = operands[147:116];
  assign s2 = operands[179:148];

  // check the written value
  assign interval_ok = access_wdata[4:0] >= 5'd6 && access_wdata[4:0] <= 5'd24;
  assign commit_ok = access_slot[11:0] != '0
                  && access_slot[39:28] != '0
                  && access_slot[67:56] != '0
                  && access_slot[27:12] != '0
                  && !(access_slot[11:0] == 12'd1 && (access_slot[55:40] == '0 || access_slot[83:68] == '0));

  // write the base and byte count registers
  assign base_write = access_valid && access_write && is_msg && !msg_reg[1];
  assign base_high = msg_reg[0];
  assign base_msg = access_addr[6:2];
  assign base_value = access_wdata;
  assign target_write = access_valid && access_write && is_msg && msg_reg == 2'd2;
  assign target_msg = access_addr[6:2];
  assign target_value = access_wdata;

  // select the read data
  always_comb begin
    read_data = '0;
    if (is_interval) begin
      read_data[4:0] = interval;
    end
    if (is_err_flags) begin
      read_data[6:1] = flags;
    end
    if (is_err_last) begin
      read_data[31] = last_valid;
      read_data[10:8] = last_code;
      read_data[4:0] = last_msg;
    end
    if (is_msg && msg_reg == 2'd0) begin
      read_data = base_read_value[31:0];
    end
    if (is_msg && msg_reg == 2'd1) begin
      read_data[15:0] = base_read_value[47:32];
    end
    if (is_msg && msg_reg == 2'd2) begin
      read_data = target_read_value;
    end
  end

  // answer the access
  always_ff @(posedge clk) begin
    if (rst) begin
      access_done <= 1'b0;
      access_error <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_done <= 1'b0;
      if (access_valid && !(is_commit && commit_ok)) begin
        access_done <= 1'b1;
        access_error <= access_write && ((is_interval && !interval_ok) || is_commit);
        access_rdata <= access_write ? 32'd0 : read_data;
      end
      if (seq_state == SEQ_SEND && index == 4'd11) begin
        access_done <= 1'b1;
        access_error <= 1'b0;
      end
    end
  end

  // hold the interval
  always_ff @(posedge clk) begin
    if (rst) begin
      interval <= '0;
    end else if (interval_write) begin
      interval <= access_wdata[4:0];
    end
  end

  // pick the lowest handler, then code 6
  always_comb begin
    error_seen = 1'b0;
    error_code = 3'd6;
    error_msg = length_error_msg;
    for (int h = 7; h >= 0; h--) begin
      if (err_valid[h]) begin
        error_seen = 1'b1;
        error_code = err_code[h];
        error_msg = err_msg[h];
      end
    end
    if (length_error) begin
      error_seen = 1'b1;
    end
  end

  // set a flag for every error
  always_comb begin
    flag_set = '0;
    for (int h = 0; h < 8; h++) begin
      for (int k = 1; k <= 6; k++) begin
        if (err_valid[h] && err_code[h] == 3'(k)) begin
          flag_set[k] = 1'b1;
        end
      end
    end
    if (refuse) begin
      flag_set[5] = 1'b1;
    end
    if (length_error) begin
      flag_set[6] = 1'b1;
    end
  end

  assign flag_clear = (access_valid && access_write && is_err_flags) ? access_wdata[6:1] : 6'd0;

  // update the error registers
  always_ff @(posedge clk) begin
    if (rst) begin
      flags <= '0;
      last_valid <= 1'b0;
      last_code <= '0;
      last_msg <= '0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;
      if (error_seen) begin
        last_valid <= 1'b1;
        last_code <= error_code;
        last_msg <= error_msg;
      end
    end
  end

  // copy the slot at the commit
  dtu_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (access_valid && is_commit),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operands <= access_slot;
    commit_slot <= access_addr[5:3];
  end

  // add one partial product
  assign acc_next = multiplier[0] ? acc + multiplicand : acc;

  // The next-plane stride adds the product with -s1, so every step adds.
  assign negative_s1 = 48'd0 - 48'(signed'(s1));

  // step the multiplier
  dtu_clock_gate u_multiply_gate (
    .clk     (clk),
    .enable  (seq_state == SEQ_SETUP || seq_state == SEQ_STEP),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    if (seq_state == SEQ_SETUP) begin
      case (phase)
        2'd0: begin
          acc <= 48'(signed'(s2));
          multiplicand <= negative_s1;
          multiplier <= c1 - 12'd1;
        end
        2'd1: begin
          acc <= 48'(b1);
          multiplicand <= 48'(b0);
          multiplier <= c0 - 12'd1;
        end
        2'd2: begin
          acc <= 48'(b2);
          multiplicand <= 48'(b0);
          multiplier <= c0 - 12'd1;
        end
        default: begin
          acc <= 48'(last_row_bytes);
          multiplicand <= 48'(row_bytes);
          multiplier <= c1 - 12'd1;
        end
      endcase
    end else begin
      acc <= acc_next;
      multiplicand <= multiplicand << 1;
      multiplier <= multiplier >> 1;
    end
  end

  // Compute the next-plane stride, row, last-row and plane bytes in turn,
  // each in one setup cycle and twelve steps.
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_state <= SEQ_IDLE;
      phase <= '0;
      step <= '0;
      index <= '0;
    end else begin
      case (seq_state)
        SEQ_IDLE: begin
          if (access_valid && is_commit && commit_ok) begin
            seq_state <= SEQ_SETUP;
            phase <= 2'd0;
          end
        end
        SEQ_SETUP: begin
          seq_state <= SEQ_STEP;
          step <= '0;
        end
        SEQ_STEP: begin
          step <= step + 4'd1;
          if (step == 4'd11) begin
            phase <= phase + 2'd1;
            index <= '0;
            seq_state <= phase == 2'd3 ? SEQ_SEND : SEQ_SETUP;
          end
        end
        default: begin
          index <= index + 4'd1;
          if (index == 4'd11) begin
            seq_state <= SEQ_IDLE;
          end
        end
      endcase
    end
  end

  // keep the derived values
  always_ff @(posedge clk) begin
    if (seq_state == SEQ_STEP && step == 4'd11) begin
      if (phase == 2'd0) begin
        next_plane_stride <= acc_next;
      end
      if (phase == 2'd1) begin
        row_bytes <= acc_next[32:0];
      end
      if (phase == 2'd2) begin
        last_row_bytes <= acc_next[32:0];
      end
    end
  end

  assign plane_bytes = acc[47:33] != '0 ? {33{1'b1}} : acc[32:0];

  // send invalidate, fields 0 to 9, then commit
  always_comb begin
    send_field = 4'd10;
    send_value = '0;
    case (index)
      4'd0: begin
        send_field = 4'd11;
      end
      4'd1: begin
        send_field = 4'd0;
        send_value = 48'(operands[27:0]);
      end
      4'd2: begin
        send_field = 4'd1;
        send_value = 48'(operands[55:28]);
      end
      4'd3: begin
        send_field = 4'd2;
        send_value = 48'(operands[83:56]);
      end
      4'd4: begin
        send_field = 4'd3;
        send_value = 48'(signed'(s0));
      end
      4'd5: begin
        send_field = 4'd4;
        send_value = 48'(signed'(s1));
      end
      4'd6: begin
        send_field = 4'd5;
        send_value = 48'(signed'(s2));
      end
      4'd7: begin
        send_field = 4'd6;
        send_value = next_plane_stride;
      end
      4'd8: begin
        send_field = 4'd7;
        send_value = 48'(row_bytes);
      end
      4'd9: begin
        send_field = 4'd8;
        send_value = 48'(last_row_bytes);
      end
      4'd10: begin
        send_field = 4'd9;
        send_value = 48'(plane_bytes);
      end
      default: begin
        send_field = 4'd10;
      end
    endcase
  end

  assign send_valid = seq_state == SEQ_SEND;
  assign interval_write = access_valid && access_write && is_interval && interval_ok;

  // register the configuration write
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
      cfg_slot <= '0;
      cfg_field <= '0;
      cfg_value <= '0;
    end else begin
      cfg_valid <= send_valid || interval_write;
      if (send_valid) begin
        cfg_slot <= commit_slot;
        cfg_field <= send_field;
        cfg_value <= send_value;
      end else if (interval_write) begin
        cfg_slot <= '0;
        cfg_field <= 4'd15;
        cfg_value <= 48'(access_wdata[4:0]);
      end
    end
  end

endmodule
