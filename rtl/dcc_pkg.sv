// Word layouts and serial-number helpers shared by both levels.
package dcc_pkg;

  // HIT WORD
  localparam int HIT_KIND = 63;           // 1 decay, 0 implant
  localparam int HIT_MARKER = 62;         // time marker
  localparam int HIT_LATE = 61;           // set by the distributor towards a quadrant
  localparam int HIT_SEAM = 60;           // set by the distributor towards a quadrant
  localparam int HIT_ROW_HI = 57;
  localparam int HIT_ROW_LO = 52;
  localparam int HIT_COL_HI = 51;
  localparam int HIT_COL_LO = 46;
  localparam int HIT_ENERGY_HI = 45;
  localparam int HIT_ENERGY_LO = 32;
  localparam int HIT_TS_HI = 31;
  localparam int HIT_TS_LO = 0;

  // EVENT AND RESULT WORDS
  localparam logic [1:0] WORD_HEADER = 2'b01;
  localparam logic [1:0] WORD_DATA = 2'b10;
  localparam logic [1:0] WORD_FOOTER = 2'b11;
  localparam int EV_TYPE_HI = 127;
  localparam int EV_TYPE_LO = 126;
  localparam int EV_VALID = 125;          // found, in a quadrant result word
  localparam int EV_ERROR = 124;          // late, in a quadrant result word
  localparam int EV_QUAD_HI = 123;
  localparam int EV_QUAD_LO = 122;
  localparam int EV_SEAM = 121;           // quadrant result word only
  localparam int EV_INDEX_HI = 120;       // quadrant result word only
  localparam int EV_INDEX_LO = 117;
  localparam int EV_PILEUP = 116;
  localparam int EV_DECAY_HI = 115;       // row, column, energy, timestamp
  localparam int EV_DECAY_LO = 58;
  localparam int EV_IMPLANT_HI = 57;
  localparam int EV_IMPLANT_LO = 0;

  // RECORD
  localparam int REC_VALID = 47;
  localparam int REC_PILEUP = 46;
  localparam int REC_ENERGY_HI = 45;
  localparam int REC_ENERGY_LO = 32;
  localparam int REC_TS_HI = 31;
  localparam int REC_TS_LO = 0;

  // QUADRANT HIT QUEUE ENTRY
  localparam int ISSUE_WINDOW = 6;        // oldest entries the scheduler looks at

  typedef struct packed {
    logic decay;
    logic late;
    logic seam;
    logic [57:0] hit;              // hit word bits 57:0
    logic [2:0] row_inside;        // rows +1, 0 and -1 of a decay lie in the quadrant
    logic [2:0] column_inside;     // columns +1, 0 and -1
    logic [3:0][2:0] slots;        // per bank, SRAM cycles g+3, g+2 and g+1 used
  } hit_entry_t;

  // QUADRANT RESULT AS QUEUED
  // Bits 121:0 are those of the result word, bits 123:122 its bits 125:124.
  localparam int RESULT_WIDTH = 124;

  // a is later than b, or equal, in serial-number order
  function automatic logic serial_not_before(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return ~difference[31];
  endfunction

endpackage
