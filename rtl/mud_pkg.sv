package mud_pkg;

  // per-PRB descriptor, copied by each stage when it starts the PRB
  typedef struct packed {
    logic        bank;
    logic [2:0]  symbols;
    logic [2:0]  layers;
    logic [7:0]  modulation;
    logic [7:0]  llr_scale;
    logic [15:0] sigma;
    logic [15:0] weight_mant;
    logic [3:0]  weight_exp;
    logic [95:0] perm;
  } prb_desc_t;

  localparam int unsigned WORD_BITS = 18;
  localparam int unsigned SUBCARRIERS = 12;

endpackage
