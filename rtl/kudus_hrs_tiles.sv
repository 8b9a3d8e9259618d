// Embedding tiles and query memory with their capture registers.
module kudus_hrs_tiles (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // TILES
  input  logic [3:0]           tile_read,
  input  logic [5:0]           tile_read_row,
  input  logic [3:0]           tile_capture,
  output logic [3:0][255:0]    tile_word,
  input  logic [3:0]           tile_write,
  input  logic [3:0][5:0]      tile_write_row,
  input  logic [3:0][255:0]    tile_write_data,

  // QUERY MEMORY
  input  logic                 query_read,
  input  logic [5:0]           query_read_row,
  input  logic                 query_capture,
  output logic [255:0]         query_word,
  input  logic                 query_write_valid,
  output logic                 query_write_ready,
  input  logic [5:0]           query_write_address,
  input  logic [255:0]         query_write_data
);

  // TILES
  // The return path never writes a bank that the lanes read in the same cycle.
  for (genvar bank = 0; bank < 4; bank++) begin : g_tile
    logic [255:0] read_data;
    logic [255:0] word;
    logic         capture_clk;

    kudus_hrs_sram_64x256 u_tile (
      .clk        (clk),
      .enable     (tile_read[bank] | tile_write[bank]),
      .write      (tile_write[bank]),
      .address    (tile_read[bank] ? tile_read_row : tile_write_row[bank]),
      .write_data (tile_write_data[bank]),
      .read_data  (read_data)
    );

    kudus_hrs_clock_gate u_capture_gate (
      .clk     (clk),
      .enable  (tile_capture[bank]),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk)
      word <= read_data;

    assign tile_word[bank] = word;
  end

  // QUERY MEMORY
  logic [255:0] query_read_data;
  logic         query_capture_clk;

  assign query_write_ready = ~query_read;

  kudus_hrs_sram_64x256 u_query_memory (
    .clk        (clk),
    .enable     (query_read | query_write_valid),
    .write      (query_write_valid & ~query_read),
    .address    (query_read ? query_read_row : query_write_address),
    .write_data (query_write_data),
    .read_data  (query_read_data)
  );

  kudus_hrs_clock_gate u_query_capture_gate (
    .clk     (clk),
    .enable  (query_capture),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (query_capture_clk)
  );

  always_ff @(posedge query_capture_clk)
    query_word <= query_read_data;

endmodule
