// Return path: read data port, beat placement and the return buffer in front of the tiles.
module kudus_hrs_return
  import kudus_hrs_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                              clk,
  input  logic                              port_reset,
  input  logic                              reset,
  input  logic                              scan_en,

  // READ DATA CHANNEL
  input  logic                              m_axi_rvalid,
  output logic                              m_axi_rready,
  input  logic [255:0]                      m_axi_rdata,
  input  logic [4:0]                        m_axi_rid,
  input  logic [1:0]                        m_axi_rresp,

  // RING
  input  logic                              alloc,
  input  logic [4:0]                        alloc_position,
  output logic [GATHER_SLOTS-1:0]           complete,       // all 8 beats are in the tiles
  output logic [GATHER_SLOTS-1:0]           failed,         // a beat came back with an error

  // TILE WRITES
  input  logic [3:0]                        tile_busy,      // read by the lanes in this cycle
  output logic [3:0]                        tile_write,
  output logic [3:0][5:0]                   tile_write_row,
  output logic [3:0][255:0]                 tile_write_data,

  output logic                              return_stall_request
);

  localparam int COUNT_BITS   = $clog2(DEPTH + 1);
  localparam int HIGH_WATER   = DEPTH - 1;

  // PORT REGISTER
  logic         port_clk;
  logic         port_valid;
  logic [255:0] port_data;
  logic [4:0]   port_id;
  logic [1:0]   port_resp;

  always_ff @(posedge clk) begin
    if (reset)
      port_valid <= 1'b0;
    else
      port_valid <= m_axi_rvalid & m_axi_rready;
  end

  kudus_hrs_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (m_axi_rvalid & m_axi_rready),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= m_axi_rdata;
    port_id   <= m_axi_rid;
    port_resp <= m_axi_rresp;
  end

  // BEAT PLACEMENT
  // Beat i of slot s goes to bank (s + i) mod 4, row 2s + (i div 4).
  logic                              beat_clk;
  logic                              beat_valid;
  logic [255:0]                      beat_data;
  logic [1:0]                        beat_bank;
  logic [5:0]                        beat_row;
  logic [GATHER_SLOTS-1:0][2:0]      beat_count;
  logic [2:0]                        beat_index;

  assign beat_index = beat_count[port_id];

  always_ff @(posedge clk) begin
    if (reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= port_valid;
  end

  kudus_hrs_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (port_valid),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= port_data;
    beat_bank <= port_id[1:0] + beat_index[1:0];
    beat_row  <= {port_id, beat_index[2]};
  end

  // RETURN BUFFER
  // The buffer shifts towards entry 0, so the oldest beat is always there and the tile
  // write data needs no head select.
  logic [DEPTH-1:0][255:0]      entry_data;
  logic [DEPTH-1:0][1:0]        entry_bank;
  logic [DEPTH-1:0][5:0]        entry_row;
  logic [COUNT_BITS-1:0]        count;
  logic [COUNT_BITS-1:0]        count_next;
  logic [COUNT_BITS-1:0]        fill;           // entry that a pushed beat lands in
  logic [1:0]                   head_bank;
  logic [5:0]                   head_row;
  logic                         head_write;
  logic                         beat_write;
  logic                         push;

  assign head_bank  = entry_bank[0];
  assign head_row   = entry_row[0];

  // The oldest waiting beat goes first; the new beat goes straight to its bank when
  // that bank is neither read nor taken by the waiting beat.
  assign head_write = (count != '0) & ~tile_busy[head_bank];
  assign beat_write = beat_valid & ~tile_busy[beat_bank] & ~(head_write & head_bank == beat_bank);
  assign push       = beat_valid & ~beat_write;
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(head_write);
  assign fill       = count - COUNT_BITS'(head_write);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic         take_beat;
    logic [255:0] data;
    logic [1:0]   bank;
    logic [5:0]   row;

    assign take_beat = push && fill == COUNT_BITS'(entry);

    kudus_hrs_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (take_beat | (head_write && count > COUNT_BITS'(entry + 1))),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    if (entry == DEPTH - 1) begin : g_last
      always_ff @(posedge entry_clk) begin
        data <= beat_data;
        bank <= beat_bank;
        row  <= beat_row;
      end
    end else begin : g_shift
      always_ff @(posedge entry_clk) begin
        data <= take_beat ? beat_data : entry_data[entry+1];
        bank <= take_beat ? beat_bank : entry_bank[entry+1];
        row  <= take_beat ? beat_row  : entry_row[entry+1];
      end
    end

    assign entry_data[entry] = data;
    assign entry_bank[entry] = bank;
    assign entry_row[entry]  = row;
  end

  always_ff @(posedge clk) begin
    if (reset)
      count <= '0;
    else
      count <= count_next;
  end

  // The port register and the placement stage can still hold two beats when ready falls.
  always_ff @(posedge clk) begin
    if (port_reset || reset)
      m_axi_rready <= 1'b0;
    else
      m_axi_rready <= count_next < COUNT_BITS'(DEPTH - 2);
  end

  assign return_stall_request = count >= COUNT_BITS'(HIGH_WATER);

`ifndef SYNTHESIS
  // The reset stage powers up at random, so at the first edge its copies can differ and leave
  // some regions uncleared. Checks start after a reset cycle at any later edge, which every
  // region shares.
  logic clocked    = 1'b0;
  logic reset_done = 1'b0;

  always @(posedge clk) begin
    clocked <= 1'b1;
    if (reset && clocked)
      reset_done <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (reset || !reset_done)
    !(push && !head_write && count == COUNT_BITS'(DEPTH)));
`endif

  // TILE WRITE PORTS
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (head_write && head_bank == 2'(bank)) begin
        tile_write[bank]      = 1'b1;
        tile_write_row[bank]  = head_row;
        tile_write_data[bank] = entry_data[0];
      end else begin
        tile_write[bank]      = beat_write && beat_bank == 2'(bank);
        tile_write_row[bank]  = beat_row;
        tile_write_data[bank] = beat_data;
      end
    end
  end

  // SLOT STATE
  // Beat counters, written counts and error flags start again when the ring reuses a slot.
  logic                              slot_clk;
  logic [GATHER_SLOTS-1:0][3:0]      written;

  kudus_hrs_clock_gate u_slot_gate (
    .clk     (clk),
    .enable  (alloc | port_valid | head_write | beat_write),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int position = 0; position < GATHER_SLOTS; position++) begin
      if (alloc && alloc_position == 5'(position)) begin
        beat_count[position] <= '0;
        written[position]    <= '0;
        failed[position]     <= 1'b0;
      end else begin
        if (port_valid && port_id == 5'(position)) begin
          beat_count[position] <= beat_count[position] + 3'd1;
          failed[position]     <= failed[position] | (port_resp != 2'd0);
        end
        written[position] <= written[position]
                       + 4'(head_write && head_row[5:1] == 5'(position))
                       + 4'(beat_write && beat_row[5:1] == 5'(position));
      end
    end
  end

  for (genvar position = 0; position < GATHER_SLOTS; position++) begin : g_complete
    assign complete[position] = written[position][3];
  end

endmodule
