// Jacamar-DSRA shared types

package dsra_pkg;

  // sizes
  localparam int FLOWS = 1024;
  localparam int GROUPS = 32;
  localparam int CHANNELS = 3;
  localparam int PROFILES = 4;
  localparam int SUBBANDS = 8;
  localparam int BL_MACROS = 6;
  localparam int MACROS = 13;
  localparam int CAP_WIDTH = 16;
  localparam int QCFG_WIDTH = 22;

  // steering entry, one 32-bit half of a steering row
  typedef struct packed {
    logic [8:0] reserved;
    logic [5:0] profile;
    logic [2:0] chan_en;
    logic [7:0] queue;
    logic [4:0] group;
    logic       valid;
  } steer_entry_t;

  // per-queue configuration register
  typedef struct packed {
    logic [7:0] weight;
    logic [5:0] profile;
    logic [2:0] chan_en;
    logic [4:0] group;
  } queue_cfg_t;

  // grant word
  typedef struct packed {
    logic [6:0]  seq;
    logic        conforming;
    logic [1:0]  profile;
    logic [7:0]  queue;
    logic [13:0] length;
  } grant_t;

  // steering result in descriptor pipeline cycle 3
  typedef struct packed {
    logic        valid;
    logic        parity_error;
    logic        invalid;
    logic        bank;
    logic [4:0]  group;
    logic [7:0]  queue;
    logic [2:0]  chan_en;
    logic [5:0]  profile;
    logic [13:0] length;
  } steer_result_t;

  // memory BIST request, broadcast to every macro wrapper
  typedef struct packed {
    logic       active;
    logic [7:0] addr;
    logic       write;
    logic       read;
    logic       data;
    logic       check;
  } bist_req_t;

endpackage
