// ---------------------------------------------------------------------------
// vpf_pkg.sv : shared parameters of the persistence filter
// ---------------------------------------------------------------------------
package vpf_pkg;

  // Difference columns
  // Accepted values are 8 and 16: a plane of 16 voxels must split into whole cycles.
  localparam int DIFF_COLUMNS = 16;

  // Lanes and banks
  localparam int LANES        = 8;
  localparam int SRAMS        = 12;
  localparam int REGIONS      = 3;

  // Data widths
  localparam int VOXEL_BITS   = 12;
  localparam int WORD_BITS    = 16;
  localparam int BEAT_BITS    = 256;
  localparam int PACKED_BITS  = 192;
  localparam int RETURN_BITS  = 128;
  localparam int REQUEST_BITS = 13;
  localparam int INFO_BITS    = 32;
  localparam int DMA_ADDR_BITS = 10;
  localparam int SAD_BITS     = 18;

  // Fixed latencies seen at the partition ports
  localparam int RES_LATENCY   = 2;
  localparam int SPILL_LATENCY = 3;
  localparam int HUB_STAGES    = 2;

  // Buffer depths
  localparam int IN_ENTRIES   = 3;
  localparam int OUT_ENTRIES  = 2;

  // Idle gating
  localparam int IDLE_HOLD    = 16;

endpackage
