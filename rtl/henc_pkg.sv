// Shared widths and constants of the encoder.
package henc_pkg;

  // STREAM SHAPE
  localparam int WINDOW_TOKENS = 256;
  localparam int GROUP_WINDOWS = 8;
  localparam int GROUP_TOKENS = 2048;

  // SYMBOL ALPHABETS
  localparam int LITLEN_SYMBOLS = 286;
  localparam int DIST_SYMBOLS = 30;
  localparam int EOB_SYMBOL = 256;

  // PREFIX STORE WORDS
  localparam int PREFIX_WORDS = 20;
  localparam int PREFIX_FIELDS = 16;
  localparam int WORD_DIST_LOW = 18;
  localparam int WORD_DIST_HIGH = 19;
  localparam int FIELD_TOKENS = 14;
  localparam int FIELD_MATCHES = 15;

  // CODE TABLE LAYOUT
  localparam int KTAB_CODE_WORDS = 143;
  localparam int KTAB_HEADER_BASE = 143;
  localparam int KTAB_HEADER_WORDS = 113;

  // SETTINGS DEFAULTS
  localparam logic [15:0] DEFAULT_HDR_BASE = 16'd70;
  localparam logic [7:0] DEFAULT_HDR_PER_SYMBOL = 8'd5;

  // WINDOW CLOSE RECORD
  typedef struct packed {
    logic [2:0]  window;           // window index in its group
    logic        group_end;        // last window of the group
    logic        stream_end;       // group ends the stream
    logic        empty;            // no tokens: closes the group only
    logic [8:0]  tokens;           // tokens in the window, 1 to 256
    logic        tbank;            // token store bank of the group
    logic        split_enable;     // group settings
    logic [15:0] hdr_base;
    logic [7:0]  hdr_per_symbol;
  } window_record_t;

  // BLOCK DESCRIPTOR
  typedef struct packed {
    logic [2:0]  start_window;
    logic [2:0]  end_window;
    logic [11:0] token_start;      // first token index in the group
    logic [11:0] token_end;        // one past the last token index
    logic        tbank;
    logic        bfinal;           // last block of the stream
    logic        group_last;       // last block of the group
    logic        empty;            // end-of-block only
  } block_t;

  // CODE LENGTHS OF ONE BLOCK
  typedef struct packed {
    logic        kbank;            // code table bank
    logic [4:0]  hlit;             // literal/length codes minus 257
    logic [4:0]  hdist;            // distance codes minus 1
    logic [11:0] token_start;
    logic [11:0] token_end;
    logic        tbank;
    logic        bfinal;
    logic        group_last;
  } length_info_t;

  // BLOCK READY FOR PACKING
  typedef struct packed {
    logic        kbank;            // code table bank
    logic [6:0]  header_words;     // header words at KTAB_HEADER_BASE
    logic [11:0] token_start;
    logic [11:0] token_end;
    logic        tbank;
    logic        bfinal;
    logic        group_last;
  } pack_block_t;

endpackage
