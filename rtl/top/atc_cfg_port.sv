// Register port front end on cfg_clk: capture, four-phase handshake and acknowledge.
module atc_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,        // from the cfg_clk reset synchronizer

  // REGISTER PORT
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [63:0] cfg_rdata,

  // HANDSHAKE WITH THE CLK SIDE
  output logic        request_level,
  output logic        held_write,
  output logic [12:0] held_address,     // byte address bits 15:3
  output logic [63:0] held_data,
  input  logic        ack_level,        // clk domain
  input  logic        active_level,     // clk domain
  input  logic [63:0] read_data         // clk domain, stable while ack_level is 1
);

  typedef enum logic [1:0] {
    RESUME,
    IDLE,
    WAIT,
    DROP
  } state_t;

  state_t     state;
  logic [1:0] clk_side;                 // acknowledge, active

  atc_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (cfg_clk),
    .async_in ({ack_level, active_level}),
    .sync_out (clk_side)
  );

  // HANDSHAKE
  // After a reset of this side alone, an access that the clk side had taken
  // may still be running, so nothing new is captured until that side is idle.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state         <= RESUME;
      request_level <= 1'b0;
      cfg_ack       <= 1'b0;
      cfg_rdata     <= 64'd0;
    end else begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 64'd0;
      case (state)
        RESUME: begin
          if (clk_side == 2'b00) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (cfg_req) begin
            request_level <= 1'b1;
            state         <= WAIT;
          end
        end
        WAIT: begin
          if (clk_side[1]) begin
            cfg_ack       <= 1'b1;
            cfg_rdata     <= held_write ? 64'd0 : read_data;
            request_level <= 1'b0;
            state         <= DROP;
          end
        end
        default: begin
          if (!clk_side[1]) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // HELD ACCESS
  // No reset here: the clk side may still be using these after cfg_rst_n.
  // The enable must not read cfg_rst_n either, because an asserted reset can
  // reach it and request_level at different edges. Loading in IDLE is
  // harmless, since the clk side is idle there.
  always_ff @(posedge cfg_clk) begin
    if ((state == IDLE) && cfg_req) begin
      held_write   <= cfg_write;
      held_address <= cfg_addr[15:3];
      held_data    <= cfg_wdata;
    end
  end

endmodule
