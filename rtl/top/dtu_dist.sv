// Handler distribution registers
module dtu_dist (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [7:0]        disp_valid,
  input  logic              disp_first,
  input  logic              disp_last,
  input  logic [511:0]      disp_data,
  input  logic [4:0]        disp_msg,
  input  logic [2:0]        disp_slot,
  input  logic [31:0]       disp_offset,
  input  logic [12:0]       disp_length,
  input  logic [47:0]       disp_base,
  input  logic              fill_valid,
  input  logic [126:0]      fill_data,
  input  logic              cfg_valid,
  input  logic [2:0]        cfg_slot,
  input  logic [3:0]        cfg_field,
  input  logic [47:0]       cfg_value,
  output logic [7:0]        pkt_valid,
  output logic [7:0]        pkt_first,
  output logic [7:0]        pkt_last,
  output logic [7:0][511:0] pkt_data,
  output logic [7:0][4:0]   pkt_msg,
  output logic [7:0][2:0]   pkt_slot,
  output logic [7:0][31:0]  pkt_offset,
  output logic [7:0][12:0]  pkt_length,
  output logic [7:0][47:0]  pkt_base,
  output logic [7:0]        handler_fill_valid,
  output logic [7:0][127:0] handler_fill_data,
  output logic [7:0]        handler_cfg_valid,
  output logic [7:0][2:0]   handler_cfg_slot,
  output logic [7:0][3:0]   handler_cfg_field,
  output logic [7:0][47:0]  handler_cfg_value
);

  // Keep one copy in the hub for H0 and H7 and one in the south strip for
  // columns 1 to 3, so that layout can place each near its handlers.
  localparam logic [7:0] GROUP_MEMBERS [2] = '{8'b1000_0001, 8'b0111_1110};

  for (genvar g = 0; g < 2; g++) begin : g_group
    localparam logic [7:0] MEMBERS = GROUP_MEMBERS[g];

    logic         first;
    logic         last;
    logic [511:0] data;
    logic [4:0]   msg;
    logic [2:0]   slot;
    logic [31:0]  offset;
    logic [12:0]  length;
    logic [47:0]  base;
    logic         fill_q;
    logic [126:0] fill_data_q;
    logic         cfg_q;
    logic [2:0]   cfg_slot_q;
    logic [3:0]   cfg_field_q;
    logic [47:0]  cfg_value_q;
    logic         beat;
    logic         beat_clk;
    logic         header_clk;
    logic         fill_clk;
    logic         cfg_clk;

    assign beat = (disp_valid & MEMBERS) != 8'b0;

    // register fill and configuration valid
    always_ff @(posedge clk) begin
      if (rst) begin
        fill_q <= 1'b0;
        cfg_q <= 1'b0;
      end else begin
        fill_q <= fill_valid;
        cfg_q <= cfg_valid;
      end
    end

    // register the payload beat
    dtu_clock_gate u_beat_gate (
      .clk     (clk),
      .enable  (beat),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      first <= disp_first;
      last <= disp_last;
      data <= disp_data;
    end

    // register the header
    dtu_clock_gate u_header_gate (
      .clk     (clk),
      .enable  (beat && disp_first),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (header_clk)
    );

    always_ff @(posedge header_clk) begin
      msg <= disp_msg;
      slot <= disp_slot;
      offset <= disp_offset;
      length <= disp_length;
      base <= disp_base;
    end

    // register the fill
    dtu_clock_gate u_fill_gate (
      .clk     (clk),
      .enable  (fill_valid),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      fill_data_q <= fill_data;
    end

    // register the configuration write
    dtu_clock_gate u_cfg_gate (
      .clk     (clk),
      .enable  (cfg_valid),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (cfg_clk)
    );

    always_ff @(posedge cfg_clk) begin
      cfg_slot_q <= cfg_slot;
      cfg_field_q <= cfg_field;
      cfg_value_q <= cfg_value;
    end

    // drive the handlers of the group
    for (genvar h = 0; h < 8; h++) begin : g_handler
      if (MEMBERS[h]) begin : g_member
        logic valid;

        // register the beat valid
        always_ff @(posedge clk) begin
          if (rst) begin
            valid <= 1'b0;
          end else begin
            valid <= disp_valid[h];
          end
        end

        assign pkt_valid[h] = valid;
        assign pkt_first[h] = first;
        assign pkt_last[h] = last;
        assign pkt_data[h] = data;
        assign pkt_msg[h] = msg;
        assign pkt_slot[h] = slot;
        assign pkt_offset[h] = offset;
        assign pkt_length[h] = length;
        assign pkt_base[h] = base;
        assign handler_fill_valid[h] = fill_q;
        assign handler_fill_data[h] = {1'b0, fill_data_q};
        assign handler_cfg_valid[h] = cfg_q;
        assign handler_cfg_slot[h] = cfg_slot_q;
        assign handler_cfg_field[h] = cfg_field_q;
        assign handler_cfg_value[h] = cfg_value_q;
      end
    end
  end

endmodule
