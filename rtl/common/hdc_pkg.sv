// Controller package

package hdc_pkg;

  // sector format (frozen)
  localparam int SECTOR_BYTES     = 4096;
  localparam int PAYLOAD_BYTES    = 4104;
  localparam int LBA_TAG_OFFSET   = 4096;
  localparam int GUARD_OFFSET     = 4100;
  localparam int INTERLEAVES      = 19;
  localparam int RS_N             = 248;
  localparam int RS_K             = 216;
  localparam int RS_T             = 16;
  localparam int PARITY_BYTES     = INTERLEAVES * (RS_N - RS_K);
  localparam int STREAM_BYTES     = INTERLEAVES * RS_N;
  localparam int MEDIA_BYTES      = 4 + STREAM_BYTES + 4;
  localparam logic [31:0] SYNC_MARK = 32'h1ACF_FC1D;
  localparam int SYNC_MAX_BIT_ERRORS = 3;
  localparam logic [8:0] GF_POLY  = 9'h11D;

  // buffer geometry
  localparam int SLOTS            = 32;
  localparam int SLOT_WORDS       = 512;
  localparam int BANKS            = 64;
  localparam int SIDE_WORD_LBA    = 512;
  localparam int SIDE_WORD_GUARD  = 513;
  localparam int BUF_READ_LATENCY = 3;

  // buffer clients
  localparam int BUF_WRITERS      = 4;
  localparam int BUF_READERS      = 4;
  localparam int BUF_ALLOCATORS   = 3;
  localparam int BUF_CLIENT_ENGINE = 0;
  localparam int BUF_CLIENT_CACHE  = 1;
  localparam int BUF_CLIENT_CODE0  = 2;
  localparam int BUF_CLIENT_CODE1  = 3;
  localparam int BUF_ALLOC_ENGINE  = 0;
  localparam int BUF_ALLOC_MEDIA0  = 1;
  localparam int BUF_ALLOC_MEDIA1  = 2;
  localparam int ENGINE_SLOT_QUOTA = 24;
  localparam int MEDIA_SLOT_QUOTA  = 4;

  // side record status field (bits 63:48 of side word 512)
  localparam int STATUS_CORRECTED_LSB = 0;   // 9 bits, symbols corrected
  localparam int STATUS_UNCORRECTABLE = 9;
  localparam int STATUS_LBA_MISMATCH  = 10;
  localparam int STATUS_NO_SYNC       = 11;
  localparam int STATUS_MEDIA_FAULT   = 12;

  // SDRAM cache geometry
  localparam int FRAMES           = 16384;
  localparam int SECTOR_FRAMES    = 16256;
  localparam int SIDE_FRAME_BASE  = 16256;
  localparam int MAP_FRAME_BASE   = 16320;
  localparam int FRAME_BITS       = 14;
  localparam int PIN_BITS         = 6;
  localparam int TAG_FILL_CAP     = 64;

  typedef enum logic [2:0] {
    FRAME_FREE       = 3'd0,
    FRAME_FILL_HOST  = 3'd1,
    FRAME_FILL_MEDIA = 3'd2,
    FRAME_VALID      = 3'd3,
    FRAME_DIRTY      = 3'd4,
    FRAME_WRITING    = 3'd5,
    FRAME_ERROR      = 3'd6,
    FRAME_RETIRED    = 3'd7
  } frame_state_t;

  // cache controller commands
  typedef enum logic [3:0] {
    CACHE_NOP         = 4'd0,
    CACHE_STAGE       = 4'd1,   // frame to slot
    CACHE_STORE       = 4'd2,   // slot to frame
    CACHE_PROBE       = 4'd3,   // lba lookup, flag = pin on hit
    CACHE_ALLOC_MEDIA = 4'd4,   // new frame filling from media, mapped at once
    CACHE_ALLOC_HOST  = 4'd5,   // new frame filling from host, unmapped
    CACHE_COMMIT      = 4'd6,   // host frame becomes dirty and mapped
    CACHE_FILL_DONE   = 4'd7,   // flag = fill good
    CACHE_WB_START    = 4'd8,
    CACHE_WB_DONE     = 4'd9,   // flag = write-back good
    CACHE_EVICT       = 4'd10,
    CACHE_DISCARD     = 4'd11,
    CACHE_PIN         = 4'd12,
    CACHE_UNPIN       = 4'd13,
    CACHE_READ_STATE  = 4'd14
  } cache_op_t;

  typedef struct packed {
    cache_op_t              op;
    logic [7:0]             seq;
    logic [4:0]             slot;
    logic [FRAME_BITS-1:0]  frame;
    logic [47:0]            lba;
    logic                   flag;
  } cache_cmd_t;

  typedef struct packed {
    cache_op_t              op;
    logic [7:0]             seq;
    logic [FRAME_BITS-1:0]  frame;
    frame_state_t           state;
    logic [PIN_BITS-1:0]    pins;
    logic                   ok;
  } cache_rsp_t;

  localparam int CACHE_CLIENTS    = 3;
  localparam int CACHE_CLIENT_ENGINE = 0;
  localparam int CACHE_CLIENT_MEDIA0 = 1;
  localparam int CACHE_CLIENT_MEDIA1 = 2;

  // recovery epoch
  localparam int EPOCH_BITS       = 4;

  // events to firmware, bits 31:28
  localparam int EVENT_LINK = 0;
  localparam int EVENT_ENGINE = 1;
  localparam int EVENT_CACHE = 2;
  localparam int EVENT_MEDIA0 = 3;
  localparam int EVENT_MEDIA1 = 4;
  localparam int EVENT_RECOVERY = 5;

  // core90 register windows, address bits 19:16 of the bridge window
  localparam int REGION_LINK = 0;
  localparam int REGION_ENGINE = 1;
  localparam int REGION_BUFFER = 2;
  localparam int REGION_CACHE = 3;
  localparam int REGION_MEDIA0 = 4;
  localparam int REGION_MEDIA1 = 5;
  localparam int REGION_SYSTEM = 6;
  localparam int REG_ACK_LIMIT    = 16;
  localparam int BRIDGE_TIMEOUT   = 256;

  // media jobs and formatter commands
  typedef enum logic [1:0] {
    MEDIA_NONE  = 2'd0,
    MEDIA_READ  = 2'd1,
    MEDIA_WRITE = 2'd2,
    MEDIA_SET_POSITION = 2'd3
  } media_op_t;

  typedef struct packed {
    media_op_t   op;
    logic [47:0] lba;
  } format_cmd_t;

  typedef enum logic [2:0] {
    FORMAT_OK        = 3'd0,
    FORMAT_NO_SYNC   = 3'd1,
    FORMAT_MISSED    = 3'd2,
    FORMAT_NOT_READY = 3'd3,
    FORMAT_FAULT     = 3'd4,
    FORMAT_ABORTED   = 3'd5
  } format_status_t;

  typedef struct packed {
    media_op_t      op;
    format_status_t status;
    logic [47:0]    lba;
  } format_sts_t;

endpackage
