// Reset synchronizer with an optional stretch counter.
// The active-low input is sampled by two plain flops, since the kit's scan flops
// have no asynchronous reset, and the reset output is a flop that stays high for
// STRETCH cycles after the synchronized input rises. In test mode the output
// follows the input port.
module ifs_reset_sync #(
  parameter int STRETCH = 0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic reset
);

  logic released;
  logic reset_stretched;

  ifs_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (released)
  );

  generate
    if (STRETCH == 0) begin : g_plain
      always_ff @(posedge clk) begin
        reset_stretched <= !released;
      end
    end else begin : g_stretch
      localparam int COUNT_W = $clog2(STRETCH + 1);
      localparam logic [COUNT_W-1:0] LAST = COUNT_W'(STRETCH);

      logic [COUNT_W-1:0] count;

      // cycles since release, saturating
      always_ff @(posedge clk) begin
        if (!released) begin
          count <= '0;
        end else if (count != LAST) begin
          count <= count + 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        reset_stretched <= !released || (count != LAST);
      end
    end
  endgenerate

  // tester controls reset in test mode
  assign reset = test_mode ? !rst_n_in : reset_stretched;

endmodule
