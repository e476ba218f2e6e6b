// Shared widths, formats and helpers
package tss_pkg;

  localparam int XID_W = 11;
  localparam int PORTS = 2;
  localparam int CHUNKS = 32;
  localparam int CHUNKS_PER_PORT = 16;
  localparam int CHUNK_W = 5;
  localparam int RO_W = 20;
  localparam int REMAIN_W = 21;
  localparam int DEFICIT_W = 11;

  // context states
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ACTIVE = 2'd1;
  localparam logic [1:0] STATE_IN_VISIT = 2'd2;
  localparam logic [1:0] STATE_DRAINING = 2'd3;

  // completion status
  localparam logic [2:0] CPL_DONE = 3'd0;
  localparam logic [2:0] CPL_REFUSED_LIVE = 3'd1;
  localparam logic [2:0] CPL_REFUSED_BAD = 3'd2;
  localparam logic [2:0] CPL_READ_ERROR = 3'd3;
  localparam logic [2:0] CPL_LINK_RESET = 3'd4;

  // context word, 128 bits
  typedef struct packed {
    logic [XID_W-1:0]     link;        // 127:117
    logic [DEFICIT_W-1:0] deficit;     // 116:106, 16-byte units
    logic [1:0]           open;        // 105:104
    logic [7:0]           seq_cnt;     // 103:96, error kind in bit 0 once error is set
    logic [7:0]           seq_id;      // 95:88
    logic [RO_W-1:0]      ro;          // 87:68
    logic [REMAIN_W-1:0]  remaining;   // 67:47
    logic [33:0]          base;        // 46:13, host address [39:6]
    logic [3:0]           weight;      // 12:9
    logic [4:0]           oxid_high;   // 8:4, OX_ID[15:11]
    logic                 error;       // 3
    logic                 port;        // 2
    logic [1:0]           state;       // 1:0
  } context_t;

  // read-command descriptor, 128 bits
  typedef struct packed {
    logic [42:0] reserved_high;  // 127:85
    logic [20:0] length;         // 84:64
    logic [39:0] address;        // 63:24
    logic [2:0]  reserved_low;   // 23:21
    logic [3:0]  weight;         // 20:17
    logic        port;           // 16
    logic [15:0] oxid;           // 15:0
  } command_t;

  // completion, 64 bits
  typedef struct packed {
    logic [10:0] reserved_high;  // 63:53
    logic [7:0]  seq_id;         // 52:45
    logic [20:0] bytes;          // 44:24
    logic [3:0]  reserved_low;   // 23:20
    logic [2:0]  status;         // 19:17
    logic        port;           // 16
    logic [15:0] oxid;           // 15:0
  } completion_t;

  // frame descriptor as it leaves for the MAC, 64 bits
  typedef struct packed {
    logic        last;           // 63, last frame of the sequence
    logic [10:0] length_m1;      // 62:52
    logic [19:0] ro;             // 51:32
    logic [7:0]  seq_cnt;        // 31:24
    logic [7:0]  seq_id;         // 23:16
    logic [15:0] oxid;           // 15:0
  } frame_desc_t;

  // frame decision from the picker
  typedef struct packed {
    logic [XID_W-1:0] xid;
    frame_desc_t      desc;
  } frame_t;

  // bank and row of an exchange; the bank hashes every index bit so that
  // OX_IDs with a common stride still spread over the banks
  function automatic logic [2:0] context_bank(input logic [XID_W-1:0] xid);
    return xid[2:0] ^ xid[5:3] ^ xid[8:6] ^ {1'b0, xid[10:9]};
  endfunction

  function automatic logic [7:0] context_row(input logic [XID_W-1:0] xid);
    return xid[10:3];
  endfunction

endpackage
