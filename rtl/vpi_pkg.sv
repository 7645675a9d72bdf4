// ============================================================================
// vpi_pkg.sv: shared sizes and descriptor codes
// ============================================================================

package vpi_pkg;

  // Sizing
  localparam int PORT_FIFO_DEPTH   = 2;
  localparam int PORT_LANDING_DEPTH = 6;
  localparam int BANK_LANDING_DEPTH = 4;
  localparam int DRAIN_CREDITS     = 4;
  localparam int VECTOR_BITS       = 256;
  localparam int LINE_BITS         = 128;
  localparam int BANK_LINES        = 256;
  localparam int PARTITIONS        = 4;
  localparam int INPUT_PORTS       = 8;
  localparam int MEMORY_SLOTS      = 4;
  localparam int TOP_CHAINS        = 11;
  localparam int PARTITION_CHAINS  = 8;

  // Register-port descriptor kinds
  localparam logic [2:0] KIND_SPAD_READ = 3'd0;
  localparam logic [2:0] KIND_SPAD_FILL = 3'd1;
  localparam logic [2:0] KIND_MEM_READ  = 3'd2;
  localparam logic [2:0] KIND_MEM_WRITE = 3'd3;
  localparam logic [2:0] KIND_RECUR     = 3'd4;

  // Partition descriptor kinds
  localparam logic [2:0] PART_SPAD_READ = 3'd0;
  localparam logic [2:0] PART_SPAD_FILL = 3'd1;
  localparam logic [2:0] PART_PORT_FEED = 3'd2;
  localparam logic [2:0] PART_BANK_FEED = 3'd3;
  localparam logic [2:0] PART_OUT_DRAIN = 3'd4;

  // Feed destinations inside a partition
  localparam logic [1:0] FEED_PORT0 = 2'd0;
  localparam logic [1:0] FEED_PORT1 = 2'd1;
  localparam logic [1:0] FEED_BANK0 = 2'd2;
  localparam logic [1:0] FEED_BANK1 = 2'd3;

  // Register addresses
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_STATUS      = 16'h0004;
  localparam logic [15:0] ADDR_CMD0        = 16'h0010;
  localparam logic [15:0] ADDR_CMD1        = 16'h0014;
  localparam logic [15:0] ADDR_CMD2        = 16'h0018;
  localparam logic [15:0] ADDR_CMD3        = 16'h001C;
  localparam logic [15:0] ADDR_CMD_PUSH    = 16'h0020;
  localparam logic [15:0] ADDR_CMD_PUSHED  = 16'h0024;
  localparam logic [15:0] ADDR_CMD_DONE    = 16'h0028;
  localparam logic [15:0] ADDR_BIST_SEED   = 16'h0030;
  localparam logic [15:0] ADDR_BIST_CTRL   = 16'h0034;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0038;
  localparam logic [31:0] BLOCK_ID         = 32'h56504931;

endpackage
