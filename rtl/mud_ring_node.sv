module mud_ring_node
  import mud_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_reset,
  input  logic       ring_in_valid,
  input  logic       ring_in_first,
  input  logic [7:0] ring_in_data,
  output logic       ring_in_ready,
  output logic       ring_out_valid,
  output logic       ring_out_first,
  output logic [7:0] ring_out_data,
  input  logic       ring_out_ready,
  output logic       reg_valid,
  output logic       reg_write,
  output logic [7:0] reg_addr,
  output logic [7:0] reg_wdata,
  input  logic [7:0] reg_rdata
);

  // receive buffer
  logic       in_ready_q;
  logic [1:0] receive_count_q;
  logic [7:0] receive_header_q;
  logic [7:0] receive_addr_q;
  logic [7:0] receive_data_q;

  // send buffer, byte 0 drives the port
  logic       out_valid_q;
  logic       out_first_q;
  logic [1:0] send_count_q;
  logic [7:0] send_byte0_q;
  logic [7:0] send_byte1_q;
  logic [7:0] send_byte2_q;

  logic       byte_in;
  logic       byte_out;
  logic       frame_complete;
  logic       frame_waiting;
  logic [7:0] frame_header;
  logic [7:0] frame_data;
  logic       send_free;
  logic       frame_move;
  logic [1:0] receive_count_next;

  assign byte_in = ring_in_valid & in_ready_q;
  assign byte_out = out_valid_q & ring_out_ready;

  // a frame is complete when its third byte arrives or it is already waiting
  assign frame_waiting = (receive_count_q == 2'd3);
  assign frame_complete = frame_waiting | (byte_in & ~ring_in_first & (receive_count_q == 2'd2));
  assign frame_data = frame_waiting ? receive_data_q : ring_in_data;

  // the send buffer takes a frame when empty or when its last byte leaves in this cycle
  assign send_free = (send_count_q == 2'd0) | ((send_count_q == 2'd1) & byte_out);
  assign frame_move = frame_complete & send_free;

  // hop and acknowledge handling
  logic [3:0] hop;
  logic       is_read;
  logic       acked;
  logic       is_target;

  assign hop = receive_header_q[3:0];
  assign is_read = receive_header_q[4];
  assign acked = receive_header_q[5];
  assign is_target = ~acked & (hop == 4'd0);

  always_comb begin
    frame_header = receive_header_q;
    if (!acked) begin
      if (is_target)
        frame_header[5] = 1'b1;
      else
        frame_header[3:0] = hop - 4'd1;
    end
  end

  assign reg_valid = frame_move & is_target;
  assign reg_write = ~is_read;
  assign reg_addr = receive_addr_q;
  assign reg_wdata = frame_data;

  // receive side
  always_comb begin
    receive_count_next = receive_count_q;
    if (frame_move)
      receive_count_next = 2'd0;
    if (byte_in) begin
      if (ring_in_first)
        receive_count_next = 2'd1;
      else if (receive_count_q == 2'd1)
        receive_count_next = 2'd2;
      else if ((receive_count_q == 2'd2) && !frame_move)
        receive_count_next = 2'd3;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_ready_q <= 1'b0;
      receive_count_q <= 2'd0;
      receive_header_q <= 8'd0;
      receive_addr_q <= 8'd0;
      receive_data_q <= 8'd0;
    end else begin
      in_ready_q <= (receive_count_next != 2'd3);
      receive_count_q <= receive_count_next;
      if (byte_in) begin
        if (ring_in_first)
          receive_header_q <= ring_in_data;
        else if (receive_count_q == 2'd1)
          receive_addr_q <= ring_in_data;
        else if (receive_count_q == 2'd2)
          receive_data_q <= ring_in_data;
      end
    end
  end

  // send side
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid_q <= 1'b0;
      out_first_q <= 1'b0;
      send_count_q <= 2'd0;
      send_byte0_q <= 8'd0;
      send_byte1_q <= 8'd0;
      send_byte2_q <= 8'd0;
    end else if (frame_move) begin
      out_valid_q <= 1'b1;
      out_first_q <= 1'b1;
      send_count_q <= 2'd3;
      send_byte0_q <= frame_header;
      send_byte1_q <= receive_addr_q;
      send_byte2_q <= (is_target && is_read) ? reg_rdata : frame_data;
    end else if (byte_out) begin
      out_valid_q <= (send_count_q != 2'd1);
      out_first_q <= 1'b0;
      send_count_q <= send_count_q - 2'd1;
      send_byte0_q <= send_byte1_q;
      send_byte1_q <= send_byte2_q;
    end
  end

  assign ring_in_ready = in_ready_q;
  assign ring_out_valid = out_valid_q;
  assign ring_out_first = out_first_q;
  assign ring_out_data = send_byte0_q;

endmodule
