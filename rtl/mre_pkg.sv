// Shared word layouts of the multicast retry engine.
package mre_pkg;

  // FIELD SIZES
  localparam int STATION_W = 8;
  localparam int LOCAL_W   = 6;
  localparam int SN_W      = 12;
  localparam int FRAME_W   = 11;
  localparam int RUN_W     = 9;
  localparam int TID_W     = 4;
  localparam int TAG_W     = 13;
  localparam int BUDGET_W  = 22;
  localparam int USER_W    = 4;
  localparam int SEQ_W     = 4;

  // TOP PORT WORDS
  typedef struct packed {
    logic [5:0]   link_id;        // [289:284]
    logic [255:0] bitmap;         // [283:28], bit i acknowledges SSN + i
    logic [11:0]  ssn;            // [27:16]
    logic [3:0]   fragment;       // [15:12], bits 2:1 give the bitmap length
    logic [3:0]   tid;            // [11:8]
    logic [7:0]   station;        // [7:0]
  } ba_word_t;

  typedef struct packed {
    logic [13:0]  reserved;       // [63:50], must be zero
    logic [10:0]  frame;          // [49:39]
    logic [10:0]  length;         // [38:28]
    logic [27:0]  address;        // [27:0]
  } gq_word_t;

  typedef struct packed {
    logic         last_user;      // [47]
    logic [12:0]  tag;            // [46:34]
    logic [21:0]  budget;         // [33:12]
    logic [3:0]   user;           // [11:8]
    logic [7:0]   station;        // [7:0]
  } sr_word_t;

  typedef struct packed {
    logic         budget_stop;    // [95]
    logic         end_ppdu;       // [94]
    logic         end_user;       // [93]
    logic         copy;           // [92]
    logic         retry;          // [91]
    logic [3:0]   tid;            // [90:87]
    logic [10:0]  length;         // [86:76]
    logic [27:0]  address;        // [75:48]
    logic [10:0]  frame;          // [47:37]
    logic [11:0]  sn;             // [36:25]
    logic [12:0]  tag;            // [24:12]
    logic [3:0]   user;           // [11:8]
    logic [7:0]   station;        // [7:0]
  } ds_word_t;

  typedef struct packed {
    logic         write;          // [47]
    logic         done;           // [46]
    logic         error;          // [45]
    logic [4:0]   hop;            // [44:40]
    logic [7:0]   index;          // [39:32], register index
    logic [31:0]  data;           // [31:0]
  } ring_word_t;

  // BITMAP LENGTH CODES (fragment bits 2:1)
  localparam logic [1:0] BITMAP_64  = 2'd0;
  localparam logic [1:0] BITMAP_256 = 2'd2;

  // RING REGISTERS
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CONFIG       = 8'h01;
  localparam logic [7:0] REG_SETUP_DATA   = 8'h02;
  localparam logic [7:0] REG_SETUP_GO     = 8'h03;
  localparam logic [7:0] REG_BA_FOREIGN   = 8'h04;
  localparam logic [7:0] REG_BA_MALFORMED = 8'h05;
  localparam logic [7:0] REG_BA_DROPPED   = 8'h06;
  localparam logic [7:0] REG_GQ_DROPPED   = 8'h07;
  localparam logic [7:0] REG_GFT_HEAD     = 8'h08;
  localparam logic [7:0] REG_DESCRIPTORS  = 8'h09;
  localparam logic [31:0] ENGINE_ID       = 32'h4D52_4501;

  // TOP TO BANK
  typedef struct packed {
    logic [255:0] bitmap;
    logic         long_bitmap;    // 1: 256 bits, 0: 64 bits
    logic [11:0]  ssn;
    logic [3:0]   tid;
    logic [5:0]   station;
  } bank_ba_t;                    // 279 bits

  typedef struct packed {
    logic         active;
    logic [3:0]   tid;
    logic [10:0]  offset;
    logic [11:0]  start_sn;
    logic [5:0]   station;
  } bank_setup_t;                 // 34 bits

  // REPACKER TO BANK
  typedef struct packed {
    logic         query;          // 1: window query, 0: transmit report
    logic [3:0]   tag;            // query only
    logic         fresh;          // report only: advance the next sequence number
    logic [8:0]   count;          // report only: 1 to 256 copies
    logic [11:0]  first_sn;       // report only
    logic [5:0]   station;
  } bank_rq_t;                    // 33 bits

  // BANK TO REPACKER
  typedef struct packed {
    logic         active;
    logic [3:0]   tid;
    logic [10:0]  offset;
    logic [11:0]  next_sn;
    logic [11:0]  window_start;
    logic [3:0]   tag;
  } bank_reply_t;                 // 44 bits

  typedef struct packed {
    logic         valid;
    logic [8:0]   length;         // 1 to 256
    logic [10:0]  frame;
    logic [11:0]  sn;
  } fail_run_t;                   // 33 bits a lane

  // REPACKER TO DESCRIPTOR STAGE
  typedef struct packed {
    logic         slot;
    logic [3:0]   seq;
    logic         last_user;
    logic [12:0]  tag;
    logic [21:0]  budget;
    logic [3:0]   user;
    logic [7:0]   station;
    logic         copy;           // 0: end of user, no copy
    logic         retry;
    logic [3:0]   tid;
    logic [10:0]  frame;
    logic [11:0]  sn;
  } candidate_t;                  // 82 bits

  // DESCRIPTOR STAGE TO REPACKER
  typedef struct packed {
    logic         end_user;       // 0: one copy sent
    logic         budget_stop;    // end only
    logic         slot;
    logic         retry;          // copy only
    logic [11:0]  sn;             // copy only
  } sent_t;                       // 16 bits

endpackage
