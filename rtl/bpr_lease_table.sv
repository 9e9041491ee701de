// Lease table in two 256x64 macros, block b in macro b[8] at address b[7:0]
module bpr_lease_table (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            sweep_active,
  input  logic [7:0]      sweep_count,

  input  logic [1:0]      engine_enable,
  input  logic            engine_write,
  input  logic [7:0]      engine_addr,
  input  logic [63:0]     engine_write_data,

  input  logic [1:0]      register_read,
  input  logic [7:0]      register_addr,

  output logic [1:0]      port_busy,
  output logic [1:0][63:0] read_data
);

  for (genvar k = 0; k < 2; k++) begin : g_macro
    logic        enable;
    logic        write;
    logic [7:0]  addr;
    logic [63:0] write_data;

    // sweep, then engine, then register reads
    assign port_busy[k] = sweep_active | engine_enable[k];
    assign enable = port_busy[k] | register_read[k];
    assign write = sweep_active | (engine_enable[k] & engine_write);
    assign write_data = sweep_active ? '0 : engine_write_data;

    always_comb begin
      if (sweep_active) begin
        addr = sweep_count;
      end else if (engine_enable[k]) begin
        addr = engine_addr;
      end else begin
        addr = register_addr;
      end
    end

    bpr_ram_table u_ram (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (enable),
      .write       (write),
      .addr        (addr),
      .write_data  (write_data),
      .read_data   (read_data[k])
    );
  end

endmodule
