package rtu_pkg;

  // sizes
  localparam int MT_ENTRIES_MAX = 64;
  localparam int ENTRY_W = 6;
  localparam int ATTEMPT_W = 4;
  localparam int EPOCH_W = 8;
  localparam int SLOTS = 512;
  localparam int SLOT_W = 9;
  localparam int CONTEXT_W = 16;
  localparam int VPN_W = 45;
  localparam int PPN_W = 40;
  localparam int KEY_W = CONTEXT_W + VPN_W;
  localparam int SET_W = 9;
  localparam int INDEX_W = 8;
  localparam int WAYS = 4;

  // request word
  localparam int REQ_OFFSET_LSB = 0;
  localparam int REQ_VPN_LSB = 12;
  localparam int REQ_CONTEXT_LSB = 57;
  localparam int REQ_WRITE_BIT = 73;
  localparam int REQ_TAG_LSB = 74;

  // translated word
  localparam int XL_PPN_LSB = 12;
  localparam int XL_STATUS_LSB = 52;

  typedef enum logic [1:0] {
    XL_OK = 2'd0,
    XL_FAULT = 2'd1,
    XL_RETRY_LIMIT = 2'd2,
    XL_PERMISSION = 2'd3
  } xlate_status_t;

  // decision of the DC stage
  typedef enum logic [1:0] {
    DC_HIT = 2'd0,
    DC_PARK = 2'd1,
    DC_CANCEL = 2'd2
  } dc_action_t;

  // cache word
  localparam int CW_VALID_BIT = 0;
  localparam int CW_CONTEXT_LSB = 1;
  localparam int CW_VPN_LSB = 17;
  localparam int CW_PPN_LSB = 62;
  localparam int CW_PERM_LSB = 102;

  // permissions
  localparam int PERM_READ_BIT = 0;
  localparam int PERM_WRITE_BIT = 1;

  // fabric opcodes
  typedef enum logic [3:0] {
    OP_MISS = 4'h1,
    OP_SHOOTDOWN_ACK = 4'h2,
    OP_JOIN = 4'h3,
    OP_FILL = 4'h8,
    OP_NACK = 4'h9,
    OP_SHOOTDOWN = 4'hA,
    OP_JOIN_ACK = 4'hB
  } fabric_op_t;

  // fabric message fields
  localparam int MSG_OP_LSB = 124;
  localparam int MSG_ENTRY_LSB = 118;
  localparam int MSG_ATTEMPT_LSB = 114;
  localparam int MSG_EPOCH_LSB = 106;
  localparam int MSG_STATUS_LSB = 104;
  localparam int MSG_PPN_LSB = 64;
  localparam int MSG_PERM_LSB = 62;
  localparam int MSG_CONTEXT_LSB = 90;
  localparam int MSG_VPN_LSB = 45;
  localparam int MSG_SD_ID_LSB = 116;
  localparam int MSG_SCOPE_LSB = 114;
  localparam int MSG_NODE_LSB = 0;
  localparam int MSG_JOIN_ID_LSB = 116;
  localparam int JOIN_ID_W = 8;

  typedef enum logic [1:0] {
    SCOPE_PAGE = 2'd0,
    SCOPE_CONTEXT = 2'd1,
    SCOPE_ALL = 2'd2
  } shootdown_scope_t;

  // configuration map, byte addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_TIMEOUT = 12'h008;
  localparam logic [11:0] REG_RETRY = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_HIT_COUNT = 12'h014;
  localparam logic [11:0] REG_MISS_COUNT = 12'h018;
  localparam logic [11:0] REG_MERGE_COUNT = 12'h01C;
  localparam logic [11:0] REG_FILL_COUNT = 12'h020;
  localparam logic [11:0] REG_NACK_COUNT = 12'h024;
  localparam logic [11:0] REG_TIMEOUT_COUNT = 12'h028;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h02C;
  localparam logic [11:0] REG_DROP_COUNT = 12'h030;
  localparam logic [11:0] REG_SHOOTDOWN_COUNT = 12'h034;
  localparam logic [11:0] REG_CAPABILITY = 12'h038;
  localparam logic [11:0] REG_TX_PARITY_COUNT = 12'h03C;

  localparam logic [31:0] ID_VALUE = 32'h5254_5501;

  // set hash: bit 0 selects the bank, so consecutive pages alternate banks
  function automatic logic [SET_W-1:0] set_hash(input logic [CONTEXT_W-1:0] context_id, input logic [VPN_W-1:0] vpn);
    logic [INDEX_W-1:0] index;
    index = vpn[8:1] ^ vpn[16:9] ^ vpn[24:17] ^ context_id[7:0] ^ context_id[15:8];
    return {index, vpn[0] ^ context_id[0]};
  endfunction

  // translated word from the request, the fill data and a completion status
  function automatic logic [127:0] make_translated(input logic [127:0] request, input logic [PPN_W-1:0] ppn, input logic [1:0] perm, input logic [1:0] status);
    logic [1:0] final_status;
    logic [127:0] word;
    final_status = status;
    if (status == XL_OK && !perm[request[REQ_WRITE_BIT] ? PERM_WRITE_BIT : PERM_READ_BIT]) begin
      final_status = XL_PERMISSION;
    end
    word = request;
    word[56:12] = '0;
    if (final_status == XL_OK) begin
      word[XL_PPN_LSB +: PPN_W] = ppn;
    end
    word[XL_STATUS_LSB +: 2] = final_status;
    return word;
  endfunction

endpackage
