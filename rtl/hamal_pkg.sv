// Shared sizes of the channel tracker
package hamal_pkg;

  // tracked tap slots, even, 12 to 24
  localparam int TAPS = 12;
  localparam int SLOT_BITS = $clog2(TAPS);
  localparam int PAIRS = TAPS / 2;

  // frame geometry in symbols
  localparam int BODY_LEN = 3780;
  localparam int HDR420_LEN = 420;
  localparam int HDR945_LEN = 945;

  // ring of 2048 words, 3 samples a word
  localparam int RING_WORDS = 2048;
  localparam int RING_ADDR_BITS = 11;

endpackage
