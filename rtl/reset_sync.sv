module reset_sync #(
  parameter bit EARLY_OUTPUT = 1'b0
) (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_out,
  output logic reset_early_out
);

  logic first_q;
  logic second_q;
  logic third_q;
  logic fourth_q;

  // asynchronous clear, synchronous release
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  // the two plain stages make the assertion follow the clock as well, so a reset that falls just before an edge
  // reaches every synchronously reset register at the same edge
  always_ff @(posedge clk) begin
    third_q <= second_q;
    fourth_q <= third_q;
  end

  // scan bypass
  // The bypass is a kit cell, so synthesis cannot merge the raw reset into the logic that the reset drives.
  logic reset_in;
  logic released;
  logic functional;
  assign reset_in = !reset_n_in;
  assign released = !fourth_q;
  assign functional = !scan_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(scan_mode),
    .A2(reset_in),
    .B1(functional),
    .B2(released),
    .Y (reset_out)
  );

  // The same reset from the third stage, one edge ahead of reset_out, for a port's ready register, which must be 0
  // at the edge where reset_out first clears the logic behind the port.
  if (EARLY_OUTPUT) begin : gen_early
    logic early_released;

    assign early_released = !third_q;

    AO22x1_ASAP7_75t_R u_early_bypass (
      .A1(scan_mode),
      .A2(reset_in),
      .B1(functional),
      .B2(early_released),
      .Y (reset_early_out)
    );
  end else begin : gen_no_early
    assign reset_early_out = 1'b0;
  end

endmodule
