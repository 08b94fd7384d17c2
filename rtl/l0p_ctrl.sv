// L0p width control: configuration packets, registers, lane power and status packets.
module l0p_ctrl
  import lphy_pkg::*;
#(
  parameter int STATUS_BITS = 128 + 32 * NUM_LANES
) (
  input  logic                     clk,
  input  logic                     rst_n,            // synchronized core reset

  // CONFIGURATION BEATS
  input  logic                     cfg_valid,
  input  logic [7:0]               cfg_opcode,
  input  logic [2:0]               cfg_code,
  input  logic [7:0]               cfg_address,
  input  logic [15:0]              cfg_value,        // bits 15:0 of the value field

  // TRANSMIT GEARBOX
  output logic                     marker,           // the last configuration beat is an accepted WIDTH
  output logic [2:0]               marker_width,
  output logic                     powerup,
  output logic [NUM_LANES-1:0]     powerup_lanes,
  output logic                     eieos_request,
  input  logic                     eieos_sent,
  output logic [5:0]               eieos_interval,
  output logic [NUM_LANES-1:0]     precode,
  output logic                     refused_error,
  output logic                     count_clear,
  input  logic [2:0]               tx_width,
  input  logic [NUM_LANES-1:0]     tx_lanes,
  input  logic [15:0]              protocol_errors,

  // RECEIVE SIDE
  input  logic [2:0]               rx_width,
  input  logic [NUM_LANES-1:0]     rx_empty,
  input  logic [NUM_LANES-1:0]     lane_deskewed,
  input  logic                     link_up,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [32*NUM_LANES-1:0]  lane_status,      // bits 31:27 of each lane are 0
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [NUM_LANES-1:0]     rx_lanes,         // receive width, and lanes the transmit side powers
  output logic [NUM_LANES-1:0]     lane_on,

  // STATUS PACKETS
  output logic                     status_pending,
  input  logic                     status_send,
  output logic [STATUS_BITS-1:0]   status_packet
);

  localparam int MAX_CODE = WIDTH_CODES - 1;

  function automatic logic [NUM_LANES-1:0] width_lanes(input logic [2:0] code);
    logic [NUM_LANES-1:0] lanes;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lanes[lane] = lane < (NUM_LANES >> code);
    end
    return lanes;
  endfunction

  // DECODE
  logic is_width;
  logic is_powerup;
  logic is_write;
  logic is_status;
  logic is_clear;
  logic known;
  logic code_valid;
  logic address_valid;
  logic width_ready;
  logic accept_width;
  logic accept_powerup;
  logic accept_write;
  logic refuse;
  logic bad_packet;

  logic                 lanes_ready_q;       // LANES_READY has been sent for the power-up target
  logic [2:0]           powerup_width_q;
  logic [NUM_LANES-1:0] returning_q;

  assign is_width      = cfg_opcode == OP_WIDTH;
  assign is_powerup    = cfg_opcode == OP_POWER_UP;
  assign is_write      = cfg_opcode == OP_WRITE;
  assign is_status     = cfg_opcode == OP_STATUS;
  assign is_clear      = cfg_opcode == OP_CLEAR;
  assign known         = is_width || is_powerup || is_write || is_status || is_clear;
  assign code_valid    = cfg_code <= 3'(MAX_CODE);
  assign address_valid = cfg_address == REG_PRECODE || cfg_address == REG_EIEOS_INTERVAL || cfg_address == REG_POWERUP_TIME;

  // A wider width needs LANES_READY for it; narrowing needs nothing.
  assign width_ready = cfg_code >= tx_width || (lanes_ready_q && cfg_code >= powerup_width_q);

  assign accept_width   = cfg_valid && is_width && code_valid && width_ready;
  assign accept_powerup = cfg_valid && is_powerup && code_valid;
  assign accept_write   = cfg_valid && is_write && address_valid;
  assign bad_packet     = !known || ((is_width || is_powerup) && !code_valid);
  assign refuse         = cfg_valid && (bad_packet || (is_width && code_valid && !width_ready) || (is_write && !address_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker        <= 1'b0;
      marker_width  <= 3'd0;
      refused_error <= 1'b0;
      count_clear   <= 1'b0;
    end else begin
      if (cfg_valid) begin
        marker       <= accept_width;
        marker_width <= cfg_code;
      end
      refused_error <= cfg_valid && bad_packet;
      count_clear   <= cfg_valid && is_clear;
    end
  end

  // REGISTERS
  logic [11:0] powerup_time_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      precode        <= '0;
      eieos_interval <= 6'd32;
      powerup_time_q <= 12'd256;
    end else if (accept_write) begin
      case (cfg_address)
        REG_PRECODE:        precode        <= cfg_value[NUM_LANES-1:0];
        REG_EIEOS_INTERVAL: eieos_interval <= cfg_value[5:0];
        default:            powerup_time_q <= cfg_value[11:0];
      endcase
    end
  end

  // POWER-UP SEQUENCE
  // Returning lanes send FILLER at once. After POWERUP_TIME cycles the next
  // scheduled SKP ordered set gets an EIEOS, and LANES_READY follows once every
  // returning receive lane is aligned, reading and deskewed.
  logic [NUM_LANES-1:0] returning_next;
  logic [11:0]          powerup_count_q;
  logic                 powerup_wait_q;
  logic                 eieos_done_q;
  logic                 ready_reached;
  logic                 ready_sent;
  logic [NUM_LANES-1:0] lane_ready;

  assign returning_next = width_lanes(cfg_code) & ~width_lanes(tx_width);

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_ready
    assign lane_ready[lane] = lane_status[32*lane + 24] && lane_status[32*lane + 25] && lane_deskewed[lane];
  end

  assign ready_reached = powerup_wait_q && eieos_done_q && link_up && (returning_q & ~lane_ready) == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returning_q     <= '0;
      powerup_width_q <= 3'd0;
      powerup_count_q <= '0;
      powerup_wait_q  <= 1'b0;
      eieos_done_q    <= 1'b0;
      eieos_request   <= 1'b0;
      lanes_ready_q   <= 1'b0;
      powerup         <= 1'b0;
      powerup_lanes   <= '0;
    end else begin
      powerup       <= accept_powerup;
      powerup_lanes <= returning_next;

      if (accept_powerup) begin
        returning_q     <= returning_next;
        powerup_width_q <= cfg_code;
        powerup_count_q <= powerup_time_q;
        powerup_wait_q  <= 1'b1;
        eieos_done_q    <= returning_next == '0;
        eieos_request   <= 1'b0;
        lanes_ready_q   <= 1'b0;
      end else if (accept_width) begin
        returning_q    <= '0;
        powerup_wait_q <= 1'b0;
        eieos_request  <= 1'b0;
        lanes_ready_q  <= 1'b0;
      end else begin
        if (powerup_wait_q && powerup_count_q != '0) begin
          powerup_count_q <= powerup_count_q - 12'd1;
        end

        if (eieos_request && eieos_sent) begin
          eieos_request <= 1'b0;
          eieos_done_q  <= 1'b1;
        end else if (powerup_wait_q && powerup_count_q == '0 && !eieos_done_q) begin
          eieos_request <= 1'b1;
        end

        if (ready_reached) begin
          powerup_wait_q <= 1'b0;
        end

        if (ready_sent) begin
          lanes_ready_q <= 1'b1;
        end
      end
    end
  end

  // LANE POWER
  // A returning lane enters the gearbox's lane set one cycle after the
  // POWER_UP decode, so lane_on rises with the lane register of the packet's
  // own slot and P0 shows on the PIPE pins no earlier than that slot. A lane
  // goes to P1 only after the transmit side has left it, the receive side has
  // read the width marker and the lane's elastic buffer is empty. Returning
  // lanes count as receive lanes from the power-up on, so that they stay
  // deskewed through the handshake until the receive width takes them in.
  assign rx_lanes = width_lanes(rx_width) | tx_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_on <= '1;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (tx_lanes[lane]) begin
          lane_on[lane] <= 1'b1;
        end else if (!returning_q[lane] && !rx_lanes[lane] && rx_empty[lane]) begin
          lane_on[lane] <= 1'b0;
        end
      end
    end
  end

  // STATUS EVENTS
  // One pending bit per kind. LINK_UP goes first, because it must reach the
  // flit layer ahead of the first data beat, and the others in code order.
  logic [5:1] pending_q;
  logic [5:1] event_set;
  logic [5:1] lowest;
  logic [7:0] lowest_code;
  logic [7:0] sent_event_q;
  logic [7:0] refused_opcode_q;
  logic       link_up_q;

  assign event_set[EV_STATUS_REPLY] = cfg_valid && is_status;
  assign event_set[EV_LANES_READY]  = ready_reached;
  assign event_set[EV_SWITCHED]     = accept_width;
  assign event_set[EV_REFUSED]      = refuse;
  assign event_set[EV_LINK_UP]      = link_up && !link_up_q;

  always_comb begin
    lowest      = '0;
    lowest_code = 8'd0;
    for (int code = 4; code >= 1; code--) begin
      if (pending_q[code]) begin
        lowest      = '0;
        lowest[code] = 1'b1;
        lowest_code = 8'(code);
      end
    end
    if (pending_q[EV_LINK_UP]) begin
      lowest      = '0;
      lowest[EV_LINK_UP] = 1'b1;
      lowest_code = EV_LINK_UP;
    end
  end

  assign ready_sent     = status_send && lowest[EV_LANES_READY];
  assign status_pending = pending_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q        <= '0;
      sent_event_q     <= 8'd0;
      refused_opcode_q <= 8'd0;
      link_up_q        <= 1'b0;
    end else begin
      link_up_q <= link_up;
      pending_q <= (pending_q & ~(status_send ? lowest : '0)) | event_set;
      if (status_send) begin
        sent_event_q <= lowest_code;
      end
      if (refuse) begin
        refused_opcode_q <= cfg_opcode;
      end
    end
  end

  // STATUS PACKET
  // Fields are read in the cycle the packet is written to the receive port.
  logic [NUM_LANES-1:0] aligned_reading;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_aligned
    assign aligned_reading[lane] = lane_status[32*lane + 24] && lane_status[32*lane + 25];
  end

  always_comb begin
    status_packet          = '0;
    status_packet[7:0]     = sent_event_q;
    status_packet[10:8]    = tx_width;
    status_packet[13:11]   = rx_width;
    status_packet[31:16]   = lane_on;
    status_packet[47:32]   = aligned_reading;
    status_packet[48]      = link_up;
    status_packet[79:64]   = protocol_errors;
    status_packet[87:80]   = refused_opcode_q;
    // Bits 31:27 of a lane's status are 0. The partitions tie them low, and
    // they are left unread here so that no wire crosses the die for them.
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      status_packet[128 + 32*lane +: 27] = lane_status[32*lane +: 27];
    end
  end

endmodule
