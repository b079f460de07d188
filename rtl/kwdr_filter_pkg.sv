// Schedule slot record and pipeline ages shared by the filter units.
package kwdr_filter_pkg;

  typedef struct packed {
    logic       valid;
    logic [1:0] pass;      // 0 rightward, 1 leftward, 2 down, 3 up
    logic [1:0] round;
    logic [5:0] position;  // steps taken along the pass direction
    logic       upper;     // row (or column) 16k+l+8 instead of 16k+l
  } slot_t;

  // SLOT AGES
  // A slot issued by the sequencer in cycle t is handled by each unit when it is this many cycles old.
  localparam int IBUF_READ    = 0;   // input-buffer address register loads
  localparam int BANK_READ    = 2;   // tile-bank read address register loads
  localparam int IBUF_CAPTURE = 3;   // input-buffer word leaves the capture register
  localparam int LANE_INPUT   = 5;   // lane input register loads
  localparam int LANE_INDEX   = 7;   // lane weight index register loads
  localparam int LANE_WEIGHT  = 8;   // lane weight register loads
  localparam int LANE_OUTPUT  = 13;  // bank input and output-buffer registers load
  localparam int SLOT_DEPTH   = 14;

  // Lane registers load at ages 5 to 12 and the gate enable register leads them by one cycle
  localparam int ENABLE_FIRST = LANE_INPUT - 1;
  localparam int ENABLE_LAST  = LANE_OUTPUT - 2;

  // Column (horizontal pass) or row (vertical pass) reached by the slot
  function automatic logic [5:0] slot_line(logic reverse, logic [5:0] position);
    return reverse ? ~position : position;
  endfunction

endpackage
