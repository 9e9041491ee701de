// Lease partition registers. Flop registers answer in the cycle after the
// request. Table and estimate entries are read through the macro port in the
// first cycle the engine, the sweep and the holding register leave it free,
// and answer in the cycle after the macro data.
module bpr_lease_regs
  import bpr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      cfg_req_valid,
  input  logic                      cfg_req_write,
  input  logic [CFG_ADDR_W-1:0]     cfg_req_addr,
  input  logic [CFG_DATA_W-1:0]     cfg_req_wdata,
  output logic                      cfg_rsp_valid,
  output logic [CFG_DATA_W-1:0]     cfg_rsp_rdata,

  output logic [31:0]               low_level,
  output logic [31:0]               high_level,
  output logic [31:0]               free_low,
  output logic [31:0]               reserve,
  output logic [31:0]               timeout,

  input  logic [9:0]                free_count,
  input  logic [N_SLICES-1:0][8:0]  held_count,
  input  logic                      engine_error,
  input  logic                      flit_dropped,

  input  logic [1:0]                table_busy,
  input  logic [1:0][63:0]          table_read_data,
  output logic [1:0]                table_read,
  output logic [7:0]                table_addr,

  input  logic [3:0]                estimate_busy,
  input  logic [3:0][27:0]          estimate_read_data,
  output logic [3:0]                estimate_read,
  output logic [5:0]                estimate_addr
);

  localparam logic [11:0] ADDR_LOW = 12'h800;
  localparam logic [11:0] ADDR_HIGH = 12'h801;
  localparam logic [11:0] ADDR_FREE_LOW = 12'h802;
  localparam logic [11:0] ADDR_RESERVE = 12'h803;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h804;
  localparam logic [11:0] ADDR_FREE_COUNT = 12'h810;
  localparam logic [11:0] ADDR_ERROR_COUNT = 12'h811;
  localparam logic [11:0] ADDR_HELD_COUNT = 12'h812;

  logic [11:0]  offset;
  logic         hit;
  logic         read_request;
  logic         write_request;
  logic         is_table;
  logic         is_estimate;
  logic         memory_request;
  logic [31:0]  flop_value;
  logic [31:0]  error_count;

  logic         wait_valid;
  logic         wait_estimate;
  logic [8:0]   wait_index;
  logic         want_table;
  logic         want_estimate;
  logic [8:0]   index;
  logic         issue;
  logic         issued;
  logic         issued_estimate;
  logic [1:0]   issued_unit;
  logic [31:0]  memory_value;

  // request decode
  assign offset = cfg_req_addr[11:0];
  assign hit = cfg_req_valid && cfg_req_addr[15:12] == CFG_TARGET_LEASE;
  assign read_request = hit & !cfg_req_write;
  assign write_request = hit & cfg_req_write;
  assign is_table = offset[11:9] == 3'b000;
  assign is_estimate = offset[11:8] == 4'h4;
  assign memory_request = read_request & (is_table | is_estimate);

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_level <= 32'd64;
      high_level <= 32'd256;
      free_low <= 32'd32;
      reserve <= 32'd64;
      timeout <= 32'd2048;
    end else if (write_request) begin
      case (offset)
        ADDR_LOW: begin
          low_level <= cfg_req_wdata;
        end
        ADDR_HIGH: begin
          high_level <= cfg_req_wdata;
        end
        ADDR_FREE_LOW: begin
          free_low <= cfg_req_wdata;
        end
        ADDR_RESERVE: begin
          reserve <= cfg_req_wdata;
        end
        ADDR_TIMEOUT: begin
          timeout <= cfg_req_wdata;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count <= '0;
    end else begin
      error_count <= error_count + 32'(engine_error) + 32'(flit_dropped);
    end
  end

  always_comb begin
    flop_value = '0;
    case (offset)
      ADDR_LOW: begin
        flop_value = low_level;
      end
      ADDR_HIGH: begin
        flop_value = high_level;
      end
      ADDR_FREE_LOW: begin
        flop_value = free_low;
      end
      ADDR_RESERVE: begin
        flop_value = reserve;
      end
      ADDR_TIMEOUT: begin
        flop_value = timeout;
      end
      ADDR_FREE_COUNT: begin
        flop_value = 32'(free_count);
      end
      ADDR_ERROR_COUNT: begin
        flop_value = error_count;
      end
      default: begin
        for (int s = 0; s < N_SLICES; s++) begin
          if (offset == ADDR_HELD_COUNT + 12'(s)) begin
            flop_value = 32'(held_count[s]);
          end
        end
      end
    endcase
  end

  // macro reads wait here while their port is taken
  assign want_table = wait_valid ? !wait_estimate : memory_request & is_table;
  assign want_estimate = wait_valid ? wait_estimate : memory_request & is_estimate;
  assign index = wait_valid ? wait_index : offset[8:0];

  assign table_read[0] = want_table & !index[8] & !table_busy[0];
  assign table_read[1] = want_table & index[8] & !table_busy[1];
  assign table_addr = index[7:0];

  for (genvar k = 0; k < 4; k++) begin : g_estimate
    assign estimate_read[k] = want_estimate && index[6:5] == 2'(k) && !estimate_busy[k];
  end
  assign estimate_addr = {index[7], index[4:0]};

  assign issue = |table_read | |estimate_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_estimate <= 1'b0;
      wait_index <= '0;
      issued <= 1'b0;
      issued_estimate <= 1'b0;
      issued_unit <= '0;
    end else begin
      wait_valid <= (want_table | want_estimate) & !issue;
      wait_estimate <= want_estimate;
      wait_index <= index;
      issued <= issue;
      issued_estimate <= want_estimate;
      issued_unit <= want_estimate ? index[6:5] : {1'b0, index[8]};
    end
  end

  assign memory_value = issued_estimate ? 32'(estimate_read_data[issued_unit]) : table_read_data[issued_unit[0]][31:0];

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_rdata <= '0;
    end else begin
      cfg_rsp_valid <= (hit & !memory_request) | issued;
      if (issued) begin
        cfg_rsp_rdata <= memory_value;
      end else if (read_request & !memory_request) begin
        cfg_rsp_rdata <= flop_value;
      end else begin
        cfg_rsp_rdata <= '0;
      end
    end
  end

endmodule
