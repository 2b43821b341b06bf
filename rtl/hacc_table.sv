// Table banks and their access muxes
module hacc_table
  import hacc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   test_mode,

  // probe pipeline
  input  logic                                   probe_read_enable,
  input  logic [LINE_BITS-1:0]                   probe_read_line,
  input  logic [PROBE_WIDTH-1:0]                 probe_write_enable,
  input  logic [LINE_BITS-1:0]                   probe_write_line,
  input  logic [ENTRY_BITS-1:0]                  probe_write_entry,

  // sweep and clear
  input  logic                                   drain_active,
  input  logic                                   drain_read_enable,
  input  logic [LINE_BITS-1:0]                   drain_read_line,
  input  logic                                   drain_write_enable,
  input  logic [LINE_BITS-1:0]                   drain_write_line,

  // MBIST
  input  logic                                   mbist_active,
  input  logic                                   mbist_read_enable,
  input  logic [LINE_BITS-1:0]                   mbist_read_line,
  input  logic                                   mbist_write_enable,
  input  logic [LINE_BITS-1:0]                   mbist_write_line,
  input  logic                                   mbist_write_value,

  output logic [PROBE_WIDTH-1:0][ENTRY_BITS-1:0] read_data
);

  logic                   read_enable;
  logic [LINE_BITS-1:0]   read_line;
  logic [PROBE_WIDTH-1:0] write_enable;
  logic [LINE_BITS-1:0]   write_line;
  logic [ENTRY_BITS-1:0]  write_data;

  // owner select
  always_comb begin
    if (mbist_active) begin
      read_enable = mbist_read_enable;
      read_line = mbist_read_line;
      write_enable = {PROBE_WIDTH{mbist_write_enable}};
      write_line = mbist_write_line;
      write_data = {ENTRY_BITS{mbist_write_value}};
    end else if (drain_active) begin
      read_enable = drain_read_enable;
      read_line = drain_read_line;
      write_enable = {PROBE_WIDTH{drain_write_enable}};
      write_line = drain_write_line;
      write_data = '0;
    end else begin
      read_enable = probe_read_enable;
      read_line = probe_read_line;
      write_enable = probe_write_enable;
      write_line = probe_write_line;
      write_data = probe_write_entry;
    end
  end

  // banks
  // The banks are held idle in test mode, so that shift and capture neither
  // change their contents nor draw their current.
  for (genvar bank = 0; bank < PROBE_WIDTH; bank++) begin : g_bank
    hacc_ram_1r1w_128x64 u_bank (
      .clk(clk),
      .read_enable(read_enable && !test_mode),
      .read_addr(read_line),
      .read_data(read_data[bank]),
      .write_enable(write_enable[bank] && !test_mode),
      .write_addr(write_line),
      .write_data(write_data)
    );
  end

endmodule
