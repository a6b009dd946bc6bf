// Vector output register, loaded straight from vec_ready
module vfe_vector_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_valid,
  input  logic [31:0] result_data,
  output logic        result_ready,
  input  logic        vec_ready,
  output logic        vec_valid,
  output logic [31:0] vec_data
);

  // vec_ready goes to the load enable without a register in between, so a
  // vector leaves at the very edge where the receiver takes it.
  assign result_ready = !vec_valid || vec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_valid <= 1'b0;
    end else if (result_ready) begin
      vec_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_ready) begin
      vec_data <= result_data;
    end
  end

endmodule
