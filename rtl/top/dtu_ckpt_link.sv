// Checkpoint fill link
module dtu_ckpt_link #(
  parameter int NUM_SLOTS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ck_valid,
  input  logic [127:0] ck_data,
  output logic         ck_credit,
  input  logic [7:0]   fill_done,
  output logic         fill_valid,
  output logic [126:0] fill_data,
  output logic         refuse
);

  // split the table index between slot and entry
  localparam int SLOT_BITS = NUM_SLOTS > 4 ? 3 : NUM_SLOTS > 2 ? 2 : 1;
  localparam int ENTRY_BITS = 8 - SLOT_BITS;

  logic         port_valid;
  logic [126:0] port_data;
  logic         port_clk;
  logic         port_refused;
  logic [126:0] entry_data [4];
  logic [3:0]   entry_refused;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic         empty;
  logic [126:0] head_data;
  logic         head_refused;
  logic [1:0]   pending [8];
  logic         room;
  logic         send;
  logic         pop;
  logic [2:0]   owed;
  logic         credit_q;

  // register the port
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ck_valid;
    end
  end

  dtu_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (ck_valid),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= ck_data[126:0];
  end

  // check the slot and entry range
  assign port_refused = {1'b0, port_data[126:124]} >= 4'(NUM_SLOTS) || port_data[123:116 + ENTRY_BITS] != '0;

  // buffer four fills
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic [126:0] data;
    logic         refused;
    logic         entry_clk;

    dtu_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (port_valid && write_pointer[1:0] == 2'(e)),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= port_data;
      refused <= port_refused;
    end

    assign entry_data[e] = data;
    assign entry_refused[e] = refused;
  end

  assign empty = write_pointer == read_pointer;
  assign head_data = entry_data[read_pointer[1:0]];
  assign head_refused = entry_refused[read_pointer[1:0]];

  // find room in every handler
  always_comb begin
    room = 1'b1;
    for (int h = 0; h < 8; h++) begin
      room = room && !pending[h][1];
    end
  end

  assign send = !empty && !head_refused && room;
  assign pop = !empty && (head_refused || room);

  // count pointers and pending fills
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      for (int h = 0; h < 8; h++) begin
        pending[h] <= '0;
      end
    end else begin
      if (port_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      for (int h = 0; h < 8; h++) begin
        pending[h] <= pending[h] + 2'(send) - 2'(fill_done[h]);
      end
    end
  end

  // Send the head straight on, because the distribution registers hold
  // the broadcast.
  assign fill_valid = send;
  assign fill_data = head_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      refuse <= 1'b0;
    end else begin
      refuse <= pop && head_refused;
    end
  end

  // Four credits are owed from reset, so the sender learns the buffer
  // depth again after every core reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= 3'd4;
      credit_q <= 1'b0;
    end else begin
      owed <= owed + 3'(pop) - 3'(owed != '0);
      credit_q <= owed != '0;
    end
  end

  assign ck_credit = credit_q && rst_n;

endmodule
