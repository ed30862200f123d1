// ----------------------------------------------------------------------
// lane_losses_pkg.sv    Classes of lane slots and tile cycles
// ----------------------------------------------------------------------

package lane_losses_pkg;

  localparam logic [1:0] AXIS_X    = 2'd0;
  localparam logic [1:0] AXIS_Y    = 2'd1;
  localparam logic [1:0] AXIS_Z    = 2'd2;
  localparam logic [1:0] AXIS_NONE = 2'd3;

  // Slots of a sent word
  typedef enum logic [1:0] {
    SLOT_INSIDE,
    SLOT_LATERAL,
    SLOT_TOF,
    SLOT_END
  } slot_class_t;

  localparam int SLOT_CLASSES = 4;

  // Tile cycles. In forward projection the pool is written from the slot
  // stage, and the weights are formed after the issue, so the class that
  // release 1.0 called "pool empty, words in the weight pipeline" (slot
  // stage and five weight stages) now covers the slot stage alone.
  localparam int CLASS_SENT       = 0;
  localparam int CLASS_HELD       = 1;
  localparam int CLASS_OTHER_BANK = 2;
  localparam int CLASS_SLOT_STAGE = 3;
  localparam int CLASS_WALKER     = 4;
  localparam int CLASS_PLANES     = 5;
  localparam int CLASS_SETUP      = 6;
  localparam int CLASS_RESULT     = 7;
  localparam int CLASS_IDLE       = 8;
  localparam int CLASSES          = 9;

  typedef struct packed {
    logic [1:0]       tag;
    logic [7:0]       row;
    logic [1:0]       axis;
    logic [3:0]       mask;
    int               serial;
    logic [3:0][1:0]  slot;
  } word_t;

  // What the monitor reads from each tile's probe
  typedef struct packed {
    logic [CLASSES-1:0]      cause;
    logic [CLASSES-1:0][1:0] cause_axis;
    logic [3:0][1:0]         slot;
    logic                    take;
    logic [1:0]              take_axis;
    logic                    take_empty;
    logic                    pool_full;
  } probe_view_t;

  function automatic string class_name(int c);
    case (c)
      CLASS_SENT:       return "word sent";
      CLASS_HELD:       return "word for the owned bank held";
      CLASS_OTHER_BANK: return "pool holds words, none for the owned bank";
      CLASS_SLOT_STAGE: return "pool empty, word in the slot stage";
      CLASS_WALKER:     return "pool empty, walker on a record";
      CLASS_PLANES:     return "pool empty, walker deriving planes";
      CLASS_SETUP:      return "tube still in setup";
      CLASS_RESULT:     return "no tube, results pending";
      CLASS_IDLE:       return "no tube, tile idle";
      default:          return "unknown";
    endcase
  endfunction

  function automatic string slot_name(int s);
    case (s)
      SLOT_INSIDE:  return "inside both windows";
      SLOT_LATERAL: return "outside the lateral window";
      SLOT_TOF:     return "outside the TOF window";
      default:      return "beyond the line's end";
    endcase
  endfunction

endpackage
