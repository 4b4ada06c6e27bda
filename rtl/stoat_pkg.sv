// Stoat-IMG shared parameters
package stoat_pkg;

  // engine width in samples per cycle; the engine is built for 4
  localparam int ENGINE_WIDTH = 4;

  // lattice and memory
  localparam int LATTICE_BITS = 6;
  localparam int WORD_ADDR_BITS = 11;
  localparam int BANK_COUNT = 8;
  localparam int BANK_ADDR_BITS = 8;
  localparam int WORD_BITS = 64;

  // samples
  localparam int SAMPLE_BITS = 16;
  localparam int COMPLEX_BITS = 32;

  // output beat and FIFO entry
  localparam int INDEX_BITS = 12;
  localparam int FIFO_ENTRY_BITS = 1 + INDEX_BITS + WORD_BITS;
  localparam int FIFO_DEPTH = 16;
  localparam int FIFO_PTR_BITS = 5;

  // configuration reset values
  localparam logic [3:0] RADIUS_RESET = 4'd15;
  localparam logic [11:0] SHIFT_RESET = 12'haaa;
  localparam logic [15:0] WINDOW_UNITY = 16'd32768;

endpackage
