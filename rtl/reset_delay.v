// Delayed reset: asserts STAGES + 1 clock edges after its input and releases one edge after it.
module reset_delay #(
  parameter STAGES = 8
) (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  reg [STAGES-1:0] stages;
  reg              delayed;

  // The stages have no reset, so an assertion walks through them and the
  // output falls only once it has reached the end. The first stage samples
  // an asynchronous assertion, so the delay can be one edge longer.
  always @(posedge clk) begin
    stages <= {stages[STAGES-2:0], rst_n_in};
    delayed <= rst_n_in || stages[STAGES-1];
  end

  // In test mode the input drives the output directly, as in sync_reset.
  assign rst_n_out = test_mode ? rst_n_in : delayed;

endmodule
