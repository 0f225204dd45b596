// ---------------------------------------------------------------------------
// lookup_control_checks.sv : fragment port assertions bound into lookup control
// ---------------------------------------------------------------------------

module lookup_control_checks (
  input logic clk,
  input logic rst_n,
  input logic clear_active,
  input logic stage7_valid,
  input logic stage7_later,
  input logic fragment_read,
  input logic fragment_write,
  input logic piece_decide
);

  // Later-piece reads served by the fragment port, one and two cycles back
  logic [1:0] read_served;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_served <= '0;
    end
    else begin
      read_served <= {read_served[0], fragment_read && !fragment_write && !clear_active};
    end
  end

  // A frame that is not a later piece must never sit in stage 7 beside a
  // first-piece write, and a later piece must decide on the found registers
  // that its own read loaded. Either would let a read in stage 7 by any kind
  // of frame change a decision.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      read_beside_write: assert (!(stage7_valid && !stage7_later && fragment_write))
        else begin
          $display("BENCH FAIL");
          $error("a frame that is not a later piece is in stage 7 beside a first-piece write");
        end

      piece_read_lost: assert (!(piece_decide && !read_served[1]))
        else begin
          $display("BENCH FAIL");
          $error("a later piece decides in stage 9 without its own fragment read in stage 7");
        end
    end
  end

endmodule

bind lookup_control lookup_control_checks checks (
  .clk            (clk),
  .rst_n          (rst_n),
  .clear_active   (clear_active),
  .stage7_valid   (stage_valid[7]),
  .stage7_later   (stage_kind[7] == KIND_LATER),
  .fragment_read  (fragment_read),
  .fragment_write (fragment_write),
  .piece_decide   (piece_decide)
);
