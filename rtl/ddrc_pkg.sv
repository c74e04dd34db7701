// Shared sizes, types and code tables of the controller.
package ddrc_pkg;

  // SIZES
  localparam int QUEUE_DEPTH = 16;   // request queue entries in each copy, 12 to 24
  localparam int TAG_W       = 6;    // retry log index, up to 56 entries
  localparam int RX_SLOTS    = 32;
  localparam int RX_SLOT_W   = 5;
  localparam int WB_SLOTS    = 64;
  localparam int WB_SLOT_W   = 6;
  localparam int BADDR_W     = 27;   // burst address, AXI address bits 32:6
  localparam int LANES       = 5;    // 0..3 data lanes l0..l3, 4 is the ECC lane
  localparam int LANE_ECC    = 4;
  localparam int PTR_W       = 7;    // RX word pointer with wrap bit
  localparam int CW_W        = 320;  // one lane word per lane, 8 code words of 40 bits

  // ADDRESS MAP (burst address bits)
  // [2:0] bank group, [8:3] burst column, [10:9] bank, [26:11] row
  function automatic logic [2:0] map_bg(input logic [BADDR_W-1:0] a);
    return a[2:0];
  endfunction

  function automatic logic [5:0] map_col(input logic [BADDR_W-1:0] a);
    return a[8:3];
  endfunction

  function automatic logic [1:0] map_ba(input logic [BADDR_W-1:0] a);
    return a[10:9];
  endfunction

  function automatic logic [15:0] map_row(input logic [BADDR_W-1:0] a);
    return a[26:11];
  endfunction

  // AXI ADDRESS CHANNEL, as captured for one copy
  typedef struct packed {
    logic [7:0]  id;
    logic [32:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic        parity;   // even parity over the fields above, made from the pin register
  } axi_addr_t;

  // AXI WRITE DATA, as captured for one copy
  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
    logic [31:0]  parity;  // even parity of each data byte, made from the pin register
  } axi_w_t;

  // STAGED W HALF, as one copy shows it to the other
  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  parity;  // even parity of each data byte, as captured
  } staged_beat_t;

  // BURST REQUEST (request compare point, retry log entry body)
  typedef struct packed {
    logic                 write;
    logic                 scrub;      // patrol scrub read and write-back
    logic                 partial;    // write that needs a read-modify-write
    logic [7:0]           id;
    logic [BADDR_W-1:0]   addr;
    logic                 last;       // last burst of its AXI transaction
    logic [5:0]           offset;     // read: byte offset of the first beat in the burst
    logic [2:0]           size;       // read: AXI size
    logic [6:0]           beats;      // read: AXI beats served by this burst, 1 to 64
    logic                 hold_half;  // read: every beat uses the half of the first one
    logic [WB_SLOT_W-1:0] wb_slot;    // write and scrub: WB slot of the burst's data
  } breq_t;

  // DDR5 COMMAND WORD (command compare point)
  typedef struct packed {
    logic [3:0][13:0]     ca;         // DFI address per phase
    logic [3:0]           cs_n;       // DFI chip select per phase, low active
    logic                 cas_valid;  // a RD or WR starts on phase 0
    logic                 cas_write;
    logic                 cas_rmw;    // RD of a read-modify-write or scrub
    logic [BADDR_W-1:0]   cas_addr;
    logic [TAG_W-1:0]     cas_tag;
    logic [WB_SLOT_W-1:0] cas_slot;   // RX slot (read) or WB slot (write)
    logic                 rx_read;    // read one RX half this cycle
    logic [RX_SLOT_W-1:0] rx_slot;
    logic                 rx_half;
    logic                 rx_free;    // an RX slot has been delivered in full
    logic [RX_SLOT_W-1:0] rx_free_slot;
  } cmd_word_t;

  // ENCODED WRITE DATA (write data compare point)
  typedef struct packed {
    logic                 valid;
    logic [WB_SLOT_W-1:0] slot;
    logic                 half;
    logic                 skip;       // a merge that writes nothing
    logic [CW_W-1:0]      data;       // lane-major: bit 64*lane + 8*beat + i
  } wb_write_t;

  // RESPONSES AND READY OUTPUTS (response compare point)
  typedef struct packed {
    logic         r_valid;
    logic [7:0]   r_id;
    logic [255:0] r_data;
    logic [1:0]   r_resp;
    logic         r_last;
    logic         b_valid;
    logic [7:0]   b_id;
    logic [1:0]   b_resp;
    logic         aw_ready;
    logic         w_ready;
    logic         ar_ready;
    logic [TAG_W-1:0] r_tag;      // retry log entry of the R beat's burst
    logic         r_burst_end;    // last beat served by that burst
  } resp_t;

  // CONFIGURATION (static while traffic runs)
  typedef struct packed {
    logic [7:0]  t_rcd;
    logic [7:0]  t_rp;
    logic [7:0]  t_ras;
    logic [7:0]  t_rc;
    logic [7:0]  t_rrd_s;
    logic [7:0]  t_rrd_l;
    logic [7:0]  t_faw;
    logic [7:0]  t_ccd_s;
    logic [7:0]  t_ccd_l;
    logic [7:0]  t_ccd_l_wr;
    logic [7:0]  t_rtp;
    logic [7:0]  t_wr;
    logic [7:0]  t_rtw;
    logic [7:0]  t_wtr_s;
    logic [7:0]  t_wtr_l;
    logic [15:0] t_refi;
    logic [7:0]  t_rfc_sb;
    logic [8:0]  t_rfc_ab;
    logic [7:0]  t_rddata_en;
    logic [7:0]  t_phy_wrlat;
    logic [3:0]  t_phy_wrdata;
    logic        refresh_en;
    logic        refresh_ab;          // all-bank refresh in place of same-bank
    logic        refresh_2x;          // halve the refresh interval above 85 C
  } cfg_t;

  // CONFIGURATION WORDS TO THE COPIES
  // CTRL, TIMING0 to TIMING5 and DFI_TIMING as the register port stores
  // them, each with the seven check bits of its (39,32) SEC-DED code.
  localparam int CFG_WORDS = 8;

  typedef logic [CFG_WORDS-1:0][31:0] cfg_words_t;
  typedef logic [CFG_WORDS-1:0][6:0]  cfg_checks_t;

  // Data bit i of a configuration word has the i-th seven-bit column of
  // weight three, in ascending order, and check bit j the unit column j.
  function automatic logic [32*7-1:0] make_cfg_columns();
    logic [32*7-1:0] columns;
    int              n;
    columns = '0;
    n = 0;
    for (int v = 0; v < 128; v++) begin
      if ($countones(v[6:0]) == 3 && n < 32) begin
        columns[7*n +: 7] = v[6:0];
        n++;
      end
    end
    return columns;
  endfunction

  localparam logic [32*7-1:0] CFG_COLUMNS = make_cfg_columns();

  function automatic logic [6:0] cfg_code(input logic [31:0] value);
    logic [6:0] check;
    check = '0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        check = check ^ CFG_COLUMNS[7*i +: 7];
      end
    end
    return check;
  endfunction

  function automatic cfg_t cfg_fields(input cfg_words_t words);
    cfg_t cfg;
    cfg.refresh_ab   = words[0][1];
    cfg.refresh_2x   = words[0][2];
    cfg.refresh_en   = words[0][3];
    cfg.t_rcd        = words[1][7:0];
    cfg.t_rp         = words[1][15:8];
    cfg.t_ras        = words[1][23:16];
    cfg.t_rc         = words[1][31:24];
    cfg.t_rrd_s      = words[2][7:0];
    cfg.t_rrd_l      = words[2][15:8];
    cfg.t_faw        = words[2][23:16];
    cfg.t_ccd_s      = words[2][31:24];
    cfg.t_ccd_l      = words[3][7:0];
    cfg.t_ccd_l_wr   = words[3][15:8];
    cfg.t_rtp        = words[3][23:16];
    cfg.t_wr         = words[3][31:24];
    cfg.t_rtw        = words[4][7:0];
    cfg.t_wtr_s      = words[4][15:8];
    cfg.t_wtr_l      = words[4][23:16];
    cfg.t_refi       = words[5][15:0];
    cfg.t_rfc_sb     = words[5][23:16];
    cfg.t_rfc_ab     = words[6][8:0];
    cfg.t_rddata_en  = words[7][7:0];
    cfg.t_phy_wrlat  = words[7][15:8];
    cfg.t_phy_wrdata = words[7][19:16];
    return cfg;
  endfunction

  // FIXED LATENCIES
  localparam int RX_READ_LATENCY = 2;  // rx_read in a command word to rx_data at the copies

  // RESPONSE CODES
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // SEC-DED CODE
  // Data bit i has the i-th weight-3 column in ascending order, check bit j
  // the unit column j. Burst address bit k has the k-th weight-2 column and
  // beat index bit k the k-th weight-4 column. A wrong beat of the same
  // burst, or a burst address one or two bits off, leaves an even, non-zero
  // syndrome. Three or more address bits off can cancel.
  function automatic logic [7:0] nth_column(input int weight, input int n);
    int count;
    logic [7:0] found;
    count = 0;
    found = '0;
    for (int v = 1; v < 256; v++) begin
      if ($countones(v[7:0]) == weight) begin
        if (count == n) begin
          found = v[7:0];
        end
        count++;
      end
    end
    return found;
  endfunction

  function automatic logic [32*8-1:0] make_data_columns();
    logic [32*8-1:0] cols;
    for (int i = 0; i < 32; i++) begin
      cols[8*i +: 8] = nth_column(3, i);
    end
    return cols;
  endfunction

  function automatic logic [BADDR_W*8-1:0] make_addr_columns();
    logic [BADDR_W*8-1:0] cols;
    for (int k = 0; k < BADDR_W; k++) begin
      cols[8*k +: 8] = nth_column(2, k);
    end
    return cols;
  endfunction

  function automatic logic [4*8-1:0] make_beat_columns();
    logic [4*8-1:0] cols;
    for (int k = 0; k < 4; k++) begin
      cols[8*k +: 8] = nth_column(4, k);
    end
    return cols;
  endfunction

  // Column k of each table is bits 8k+7:8k
  localparam logic [32*8-1:0]      DATA_COLUMNS = make_data_columns();
  localparam logic [BADDR_W*8-1:0] ADDR_COLUMNS = make_addr_columns();
  localparam logic [4*8-1:0]       BEAT_COLUMNS = make_beat_columns();

  function automatic logic [7:0] data_column(input int i);
    return DATA_COLUMNS[8*i +: 8];
  endfunction

  function automatic logic [7:0] addr_column(input int k);
    return ADDR_COLUMNS[8*k +: 8];
  endfunction

  function automatic logic [7:0] beat_column(input int k);
    return BEAT_COLUMNS[8*k +: 8];
  endfunction

  // Check bits contributed by the address and beat index
  function automatic logic [7:0] ecc_fold(input logic [BADDR_W-1:0] addr, input logic [3:0] beat);
    logic [7:0] c;
    c = '0;
    for (int k = 0; k < BADDR_W; k++) begin
      if (addr[k]) begin
        c = c ^ ADDR_COLUMNS[8*k +: 8];
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (beat[k]) begin
        c = c ^ BEAT_COLUMNS[8*k +: 8];
      end
    end
    return c;
  endfunction

  function automatic logic [7:0] ecc_data_check(input logic [31:0] d);
    logic [7:0] c;
    c = '0;
    for (int i = 0; i < 32; i++) begin
      if (d[i]) begin
        c = c ^ DATA_COLUMNS[8*i +: 8];
      end
    end
    return c;
  endfunction

  function automatic logic [7:0] ecc_encode(input logic [31:0] d, input logic [BADDR_W-1:0] addr,
                                            input logic [3:0] beat);
    return ecc_data_check(d) ^ ecc_fold(addr, beat);
  endfunction

endpackage
