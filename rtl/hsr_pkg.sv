package hsr_pkg;

  // record types
  localparam logic [1:0] REC_TILE   = 2'd0;
  localparam logic [1:0] REC_HEADER = 2'd1;
  localparam logic [1:0] REC_BLOCK  = 2'd2;
  localparam logic [1:0] REC_RSVD   = 2'd3;

  localparam int REC_TYPE_HI = 143;
  localparam int REC_TYPE_LO = 142;

  // tile-start fields
  localparam int TS_TILE_LO   = 0;
  localparam int TS_ZCLEAR_LO = 16;
  localparam int TS_SCLEAR_LO = 40;
  localparam int TS_END       = 48;

  // header fields
  localparam int HD_TAG_LO      = 0;
  localparam int HD_A_LO        = 10;
  localparam int HD_B_LO        = 34;
  localparam int HD_C_LO        = 58;
  localparam int HD_ZFUNC_LO    = 90;
  localparam int HD_ZWRITE      = 93;
  localparam int HD_SFUNC_LO    = 94;
  localparam int HD_SREF_LO     = 97;
  localparam int HD_SMASK_LO    = 105;
  localparam int HD_SWMASK_LO   = 113;
  localparam int HD_SFAIL_LO    = 121;
  localparam int HD_ZFAIL_LO    = 124;
  localparam int HD_ZPASS_LO    = 127;
  localparam int HD_TAGWRITE    = 130;

  // block fields
  localparam int BK_BX_LO    = 0;
  localparam int BK_BY_LO    = 3;
  localparam int BK_COVER_LO = 6;
  localparam int BK_LAST     = 22;

  // compare functions, shared by depth and stencil
  localparam logic [2:0] FUNC_NEVER   = 3'd0;
  localparam logic [2:0] FUNC_LESS    = 3'd1;
  localparam logic [2:0] FUNC_EQUAL   = 3'd2;
  localparam logic [2:0] FUNC_LEQUAL  = 3'd3;
  localparam logic [2:0] FUNC_GREATER = 3'd4;
  localparam logic [2:0] FUNC_NEQUAL  = 3'd5;
  localparam logic [2:0] FUNC_GEQUAL  = 3'd6;
  localparam logic [2:0] FUNC_ALWAYS  = 3'd7;

  // stencil operations
  localparam logic [2:0] SOP_KEEP    = 3'd0;
  localparam logic [2:0] SOP_ZERO    = 3'd1;
  localparam logic [2:0] SOP_REPLACE = 3'd2;
  localparam logic [2:0] SOP_INCR    = 3'd3;
  localparam logic [2:0] SOP_DECR    = 3'd4;
  localparam logic [2:0] SOP_INVERT  = 3'd5;
  localparam logic [2:0] SOP_INCR_W  = 3'd6;
  localparam logic [2:0] SOP_DECR_W  = 3'd7;

  // drop codes, as ERROR_INFO reports them
  localparam logic [2:0] DROP_RESERVED  = 3'd1;
  localparam logic [2:0] DROP_NO_TILE   = 3'd2;
  localparam logic [2:0] DROP_NO_PRIM   = 3'd3;
  localparam logic [2:0] DROP_TAG_ORDER = 3'd4;

  // shading and release record fields
  localparam int SHD_TAG_LO   = 0;
  localparam int SHD_BLOCK_LO = 10;
  localparam int SHD_MASK_LO  = 16;
  localparam int SHD_TILE_LO  = 32;
  localparam int SHD_LAST     = 39;
  localparam int REL_TAG_LO   = 0;
  localparam int REL_TILE_LO  = 10;

  // register offsets
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CONFIG        = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_TILE_COUNT    = 12'h00C;
  localparam logic [11:0] REG_BLOCK_COUNT   = 12'h010;
  localparam logic [11:0] REG_RELEASE_COUNT = 12'h014;
  localparam logic [11:0] REG_ERROR_COUNT   = 12'h018;
  localparam logic [11:0] REG_ERROR_INFO    = 12'h01C;
  localparam logic [11:0] REG_SCRATCH       = 12'h020;
  localparam logic [31:0] ID_VALUE          = 32'h4853_5201;

endpackage
