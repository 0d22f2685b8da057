module mud_config
  import mud_pkg::*;
(
  input  logic       clk,
  input  logic       core_reset,
  input  logic       ring_clk,
  input  logic       ring_reset,
  input  logic       ring_reset_core,
  input  logic       reg_valid,
  input  logic       reg_write,
  input  logic [7:0] reg_addr,
  input  logic [7:0] reg_wdata,
  output logic [7:0] reg_rdata,
  input  logic       cfg_request,
  output logic       cfg_ready,
  output logic [2:0] cfg_layers,
  output logic [7:0] cfg_modulation,
  output logic [7:0] cfg_llr_scale,
  input  logic       status_dropped
);

  localparam logic [7:0] ADDR_LAYERS = 8'h00;
  localparam logic [7:0] ADDR_MODULATION = 8'h01;
  localparam logic [7:0] ADDR_LLR_SCALE = 8'h02;
  localparam logic [7:0] ADDR_COMMIT = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;

  localparam logic [2:0] DEFAULT_LAYERS = 3'd4;
  localparam logic [7:0] DEFAULT_MODULATION = 8'h00;
  localparam logic [7:0] DEFAULT_LLR_SCALE = 8'h10;

  // ring domain: shadows and published set
  logic [2:0] shadow_layers_q;
  logic [7:0] shadow_modulation_q;
  logic [7:0] shadow_llr_scale_q;
  logic [2:0] published_layers_q;
  logic [7:0] published_modulation_q;
  logic [7:0] published_llr_scale_q;

  logic register_write;
  logic layers_legal;

  assign register_write = reg_valid & reg_write;
  assign layers_legal = (reg_wdata >= 8'd1) && (reg_wdata <= 8'd4);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      shadow_layers_q <= DEFAULT_LAYERS;
      shadow_modulation_q <= DEFAULT_MODULATION;
      shadow_llr_scale_q <= DEFAULT_LLR_SCALE;
      published_layers_q <= DEFAULT_LAYERS;
      published_modulation_q <= DEFAULT_MODULATION;
      published_llr_scale_q <= DEFAULT_LLR_SCALE;
    end else if (register_write) begin
      case (reg_addr)
        ADDR_LAYERS: begin
          if (layers_legal)
            shadow_layers_q <= reg_wdata[2:0];
        end
        ADDR_MODULATION: shadow_modulation_q <= reg_wdata;
        ADDR_LLR_SCALE: shadow_llr_scale_q <= reg_wdata;
        ADDR_COMMIT: begin
          published_layers_q <= shadow_layers_q;
          published_modulation_q <= shadow_modulation_q;
          published_llr_scale_q <= shadow_llr_scale_q;
        end
        default: ;
      endcase
    end
  end

  // status from the core
  logic status_in_reset;
  logic status_dropped_ring;

  mud_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_status_reset_sync (
    .clk      (ring_clk),
    .reset    (ring_reset),
    .async_in (core_reset),
    .sync_out (status_in_reset)
  );

  mud_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_status_dropped_sync (
    .clk      (ring_clk),
    .reset    (ring_reset),
    .async_in (status_dropped),
    .sync_out (status_dropped_ring)
  );

  // register reads
  always_comb begin
    case (reg_addr)
      ADDR_LAYERS: reg_rdata = {5'd0, shadow_layers_q};
      ADDR_MODULATION: reg_rdata = shadow_modulation_q;
      ADDR_LLR_SCALE: reg_rdata = shadow_llr_scale_q;
      ADDR_STATUS: reg_rdata = {6'd0, status_dropped_ring, status_in_reset};
      default: reg_rdata = 8'd0;
    endcase
  end

  // snapshot, ring side
  logic       core_request_q;
  logic       request_ring;
  logic       ack_q;
  logic [2:0] hold_layers_q;
  logic [7:0] hold_modulation_q;
  logic [7:0] hold_llr_scale_q;

  mud_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_request_sync (
    .clk      (ring_clk),
    .reset    (ring_reset),
    .async_in (core_request_q),
    .sync_out (request_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      ack_q <= 1'b0;
    else
      ack_q <= request_ring;
  end

  // a COMMIT during a request updates the published set at once, while the snapshot in
  // flight keeps the old set here, which is the same outcome as deferring the commit
  // until the acknowledge has fallen
  // the hold register needs no reset, because the core reads it only after an
  // acknowledge that follows a capture here
  always_ff @(posedge ring_clk) begin
    if (request_ring && !ack_q) begin
      hold_layers_q <= published_layers_q;
      hold_modulation_q <= published_modulation_q;
      hold_llr_scale_q <= published_llr_scale_q;
    end
  end

  // snapshot, core side
  // The acknowledge synchroniser is kept out of the core reset, and so is the request: a request that
  // the ring domain may already have seen stays up through a core reset until its acknowledge arrives,
  // and that answer is discarded. The first snapshot after the reset then answers a request raised
  // after it. Both are cleared while the ring reset pin is low, because the ring registers take their
  // reset only two or three ring cycles after the pin, and until then the acknowledge can be anything.
  logic ack_core;
  logic capture;
  logic ready_q;
  logic stale_q;

  mud_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_ack_sync (
    .clk      (clk),
    .reset    (ring_reset_core),
    .async_in (ack_q),
    .sync_out (ack_core)
  );

  assign capture = core_request_q & ack_core & ~stale_q;

  always_ff @(posedge clk) begin
    if (ring_reset_core) begin
      core_request_q <= 1'b0;
      stale_q <= 1'b0;
    end else if (core_reset) begin
      core_request_q <= core_request_q & ~ack_core;
      stale_q <= core_request_q & ~ack_core;
    end else begin
      if (core_request_q)
        core_request_q <= ~ack_core;
      else
        core_request_q <= cfg_request & ~ready_q & ~ack_core;

      if (ack_core)
        stale_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_q <= 1'b0;
      cfg_layers <= DEFAULT_LAYERS;
      cfg_modulation <= DEFAULT_MODULATION;
      cfg_llr_scale <= DEFAULT_LLR_SCALE;
    end else begin
      if (capture)
        ready_q <= 1'b1;
      else if (!cfg_request)
        ready_q <= 1'b0;

      if (capture) begin
        cfg_layers <= hold_layers_q;
        cfg_modulation <= hold_modulation_q;
        cfg_llr_scale <= hold_llr_scale_q;
      end
    end
  end

  assign cfg_ready = ready_q;

endmodule
