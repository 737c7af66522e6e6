// ----------------------------------------------------------------------
// miu_pkg.sv    Shared sizes of Jubbah-MIU
// ----------------------------------------------------------------------

package miu_pkg;

  // Data and addresses
  localparam int SECTOR_BITS = 128;
  localparam int ADDR_BITS   = 12;
  localparam int ROW_BITS    = 8;

  // Structure
  localparam int LANES    = 4;
  localparam int SLICES   = 4;
  localparam int SUBBANKS = 4;

  // Reorder beats in flight and the sector tag {lane, beat}
  localparam int REORDER_BEATS = 128;
  localparam int BEAT_BITS     = 7;
  localparam int TAG_BITS      = 9;

  // Sizing: queue depth is set from the first synthesis, within 2 to 6
  localparam int SUBBANK_QUEUE_DEPTH = 6;

  // Return buffer slots for each slice return port
  localparam int RETURN_CREDITS = 5;

  // Read descriptors in flight at the read port
  localparam int READ_DESCRIPTORS = 16;

  // Memory built-in self-test
  localparam int MACRO_COUNT = 24;

endpackage
