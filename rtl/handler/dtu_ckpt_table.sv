// Checkpoint table
module dtu_ckpt_table #(
  parameter int NUM_SLOTS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // fill port
  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  output logic         fill_done,

  // packet lookup, answered one cycle later
  input  logic         look_valid,
  input  logic [7:0]   look_index,
  output logic         look_flag,
  output logic [127:0] look_data,

  // flag clears from the configuration
  input  logic         clear_slot,
  input  logic [2:0]   clear_slot_id,
  input  logic         clear_all
);

  localparam int SLOT_BITS = $clog2(NUM_SLOTS);
  localparam int ENTRY_BITS = 8 - SLOT_BITS;

  // fill input register and one fill waiting behind it
  logic         in_valid;
  logic [115:0] in_entry;
  logic [7:0]   in_index;
  logic         wait_valid;
  logic [115:0] wait_entry;
  logic [7:0]   wait_index;
  logic         in_clk;
  logic         wait_clk;

  dtu_clock_gate u_in_gate (
    .clk     (clk),
    .enable  (fill_valid),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_entry <= fill_data[115:0];
    in_index <= {fill_data[124 +: SLOT_BITS], fill_data[116 +: ENTRY_BITS]};
  end

  // write order: waiting fill first; a packet lookup always wins
  logic write_wait;
  logic write_in;
  logic move_in;

  assign write_wait = ~look_valid & wait_valid;
  assign write_in = ~look_valid & ~wait_valid & in_valid;
  assign move_in = in_valid & ~write_in & (~wait_valid | write_wait);

  dtu_clock_gate u_wait_gate (
    .clk     (clk),
    .enable  (move_in),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_entry <= in_entry;
    wait_index <= in_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      wait_valid <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      in_valid <= fill_valid | (in_valid & ~write_in & ~move_in);
      wait_valid <= move_in | (wait_valid & ~write_wait);
      fill_done <= write_wait | write_in;
    end
  end

  // SRAM port
  logic         write_en;
  logic [7:0]   write_index;
  logic [115:0] write_entry;

  assign write_en = write_wait | write_in;
  assign write_index = wait_valid ? wait_index : in_index;
  assign write_entry = wait_valid ? wait_entry : in_entry;

  dtu_sram_ckpt u_sram (
    .clk     (clk),
    .ce_in   (look_valid | write_en),
    .we_in   (~look_valid),
    .addr_in (look_valid ? look_index : write_index),
    .wd_in   ({12'd0, write_entry}),
    .rd_out  (look_data)
  );

  // entry valid flags
  logic [255:0] valid;

  for (genvar i = 0; i < 256; i++) begin : g_valid
    logic in_slot;

    assign in_slot = clear_slot & ((i >> ENTRY_BITS) == int'(clear_slot_id));

    always_ff @(posedge clk) begin
      if (rst | clear_all | in_slot) begin
        valid[i] <= 1'b0;
      end else if (write_en & (write_index == 8'(i))) begin
        valid[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      look_flag <= 1'b0;
    end else begin
      look_flag <= valid[look_index];
    end
  end

endmodule
