// Constants shared by the units of the slice.
`default_nettype none

package bf_pkg;

  // TIME BASE
  localparam int NCHAN       = 4;
  localparam int NSLOT       = 8;
  localparam int NGROUP      = 8;

  // GROUPS
  localparam int G_SCHED     = 0;
  localparam int G_WINDOW    = 1;
  localparam int G_DDC       = 2;
  localparam int G_TONE      = 3;
  localparam int G_REPLICA   = 4;
  localparam int G_ALIGN     = 5;
  localparam int G_WEIGHT    = 6;

  // PIPELINE LATENCIES (ticks)
  localparam int LAT_CAPTURE = 17;   // pin sample n leaves the channel FIFO at tick n + LAT_CAPTURE
  localparam int LAT_ALIGN   = 4168; // composite sample u leaves every aligner at tick 2u + LAT_ALIGN
  localparam int LAT_DDC     = LAT_CAPTURE + 14;  // y[m] leaves the DDC at tick 2m + LAT_DDC

  // LINE FORMAT
  localparam int HDR_WORDS   = 12;
  localparam int TRL_WORDS   = 31;
  localparam int LINE_GAP    = 32;   // minimum samples between lines
  localparam int ECHO_BASE   = 2048; // fixed echo-buffer delay in samples
  localparam int TONE_MAX    = 1920;

endpackage

`default_nettype wire
