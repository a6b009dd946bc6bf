// Crossing between the AHB slave on hclk and the register file on clk_core.
// Each access is a four-phase handshake on request and acknowledge levels that
// idle low and pass through vfe_sync, while the address, write data and answer
// wait in registers that hold still as long as the other side may read them.
// Each half is reset by its own reset only, and a request that the core side
// has not seen low since shortly after its own reset gets a refusal instead of
// an access.
module vfe_reg_bridge (
  input  logic        hclk,
  input  logic        hresetn_sync,
  input  logic        clk_core,
  input  logic        rst_core_sync,

  // hclk side
  input  logic        request_start,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_write_data,
  output logic        handshake_idle,
  output logic        core_in_reset,
  output logic        response_valid,
  output logic        response_refused,
  output logic [31:0] response_read_data,

  // clk_core side
  output logic        reg_access,
  output logic        reg_write,
  output logic [9:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  output logic        core_settled
);

  logic        request;
  logic        acknowledge;
  logic        core_running;

  // hclk half
  logic        acknowledge_seen;
  logic        core_running_seen;
  logic [1:0]  host_settle;
  logic [2:0]  request_gap;
  logic [9:0]  held_address;
  logic        held_write;
  logic [31:0] held_write_data;

  vfe_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn_sync),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  vfe_sync u_core_running_sync (
    .clk   (hclk),
    .rst_n (hresetn_sync),
    .d     (core_running),
    .q     (core_running_seen)
  );

  // Both synchronizers give their reset value for two edges after hresetn
  // ends, so their outputs count only once host_settle has filled. Waiting for
  // a real low acknowledge also lets a late answer to a request cut by hresetn
  // finish before the held registers are loaded again.
  //
  // After an engine reset too short for core_running_seen to show, the core
  // may refuse a request that we have already ended on the acknowledge from
  // before that reset. It can do so up to three clk_core edges after the
  // request falls, so we raise no new request before the fourth hclk edge
  // after the fall. By then such a refusal shows in acknowledge_seen (hclk
  // periods from 17.5 ns) and is waited out like any other acknowledge, so
  // it never answers the next request.
  always_ff @(posedge hclk or negedge hresetn_sync) begin
    if (!hresetn_sync) begin
      host_settle <= '0;
      request_gap <= '1;
      request <= 1'b0;
    end else begin
      host_settle <= {host_settle[0], 1'b1};
      request_gap <= request && acknowledge_seen ? 3'b000 : {request_gap[1:0], 1'b1};

      if (request) begin
        request <= !acknowledge_seen;
      end else begin
        request <= request_start;
      end
    end
  end

  assign handshake_idle = host_settle[1] && request_gap[2] && !request && !acknowledge_seen;
  assign core_in_reset = host_settle[1] && !core_running_seen;
  assign response_valid = request && acknowledge_seen;

  // Held request, no reset
  always_ff @(posedge hclk) begin
    if (request_start) begin
      held_address <= request_address;
      held_write <= request_write;
      held_write_data <= request_write_data;
    end
  end

  assign reg_address = held_address;
  assign reg_write = held_write;
  assign reg_write_data = held_write_data;

  // clk_core half
  logic        request_seen;
  logic [2:0]  arming_delay;
  logic        armed;
  logic        answer;
  logic        refused;
  logic [31:0] read_data;

  vfe_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_sync),
    .d     (request),
    .q     (request_seen)
  );

  // A request still high from before our reset shows up here looking new.
  // The synchronizer resets to 1, so only a low sample of the request itself
  // sets armed. core_settled keeps that reset value from raising an answer.
  //
  // After a short reset the hclk side can still raise a request on its old
  // view of core_running, and then end that access with ERROR when the reset
  // reaches it. Such a request rises at most one hclk period after
  // core_running, so we arm only on samples from the fourth edge after the
  // reset ends, by which time it is already high and gets refused.
  assign answer = core_settled && request_seen && !acknowledge;
  assign reg_access = answer && armed;

  always_ff @(posedge clk_core or negedge rst_core_sync) begin
    if (!rst_core_sync) begin
      core_running <= 1'b0;
      core_settled <= 1'b0;
      arming_delay <= '0;
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_running <= 1'b1;
      core_settled <= core_running;
      arming_delay <= {arming_delay[1:0], core_settled};

      if (arming_delay[2] && !request_seen) begin
        armed <= 1'b1;
      end

      if (answer) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Answer, held until the next request
  always_ff @(posedge clk_core) begin
    if (answer) begin
      refused <= !armed;
    end

    if (reg_access) begin
      read_data <= reg_read_data;
    end
  end

  assign response_refused = refused;
  assign response_read_data = read_data;

endmodule
