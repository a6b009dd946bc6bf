// AHB-Lite slave for the register window. A word transfer is noted in the
// address phase and handed to the bridge as soon as the handshake is free, and
// the data phase waits for the answer from clk_core. We end the data phase as
// soon as the answer arrives and let the handshake return to zero in the
// background, so only a following access waits for that half. The slave itself
// leaves reset with the hresetn pin, so an access that comes while the bridge
// is still held by the reset synchronizer waits in its data phase.
module vfe_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        hsel,
  // haddr[1:0] and htrans[0] are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Bridge
  output logic        request_start,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        handshake_idle,
  input  logic        core_in_reset,
  input  logic        response_valid,
  input  logic        response_refused,
  input  logic [31:0] response_read_data
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAITING,
    STATE_ISSUED,
    STATE_ERROR
  } state_t;

  state_t      state;
  logic        transfer;
  logic        refuse_transfer;
  logic [9:0]  access_address;
  logic        access_write;

  assign transfer = hsel && hready && htrans[1];
  assign refuse_transfer = hsize != 3'b010 || core_in_reset;

  // Address phase, no reset
  always_ff @(posedge hclk) begin
    if (transfer) begin
      access_address <= haddr[11:2];
      access_write <= hwrite;
    end
  end

  // The bridge takes hwdata in the data phase, together with the request
  assign request_start = state == STATE_WAITING && handshake_idle && !core_in_reset;
  assign request_address = access_address;
  assign request_write = access_write;
  assign request_write_data = hwdata;

  // Data phase
  // These flip-flops are cleared by the hresetn pin alone, so that an address
  // phase at the first edges after the release is kept. They rely on the
  // fabric releasing hresetn synchronously to hclk, as AHB requires, because
  // a transfer at the first edge makes them leave their reset values there.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= STATE_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      hrdata <= '0;

      case (state)
        STATE_IDLE: begin
          hresp <= 1'b0;
          if (transfer && refuse_transfer) begin
            state <= STATE_ERROR;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (transfer) begin
            state <= STATE_WAITING;
            hreadyout <= 1'b0;
          end
        end

        STATE_WAITING: begin
          if (core_in_reset) begin
            state <= STATE_ERROR;
            hresp <= 1'b1;
          end else if (handshake_idle) begin
            state <= STATE_ISSUED;
          end
        end

        // An ERROR here leaves the request up until the core side answers
        STATE_ISSUED: begin
          if (core_in_reset || (response_valid && response_refused)) begin
            state <= STATE_ERROR;
            hresp <= 1'b1;
          end else if (response_valid) begin
            state <= STATE_IDLE;
            hreadyout <= 1'b1;
            if (!access_write) begin
              hrdata <= response_read_data;
            end
          end
        end

        STATE_ERROR: begin
          state <= STATE_IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

endmodule
