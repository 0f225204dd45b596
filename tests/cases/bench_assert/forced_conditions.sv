// ---------------------------------------------------------------------------
// forced_conditions.sv : testbench with one lookup condition forced
// ---------------------------------------------------------------------------

module forced_conditions;

  tag_enforcer_tb bench ();

  string condition;

  // Each condition is forced from one falling edge to the next, so that it
  // stands at exactly one rising edge.
  initial begin
    if (!$value$plusargs("force=%s", condition)) begin
      condition = "none";
    end

    case (condition)
      "read_beside_write": begin
        @(negedge bench.clk iff bench.dut.u_control.fragment_write);
        force bench.dut.u_control.stage_valid[7] = 1'b1;
        force bench.dut.u_control.stage_kind[7]  = 3'd0;
        @(negedge bench.clk);
        release bench.dut.u_control.stage_valid[7];
        release bench.dut.u_control.stage_kind[7];
      end

      "piece_read_lost": begin
        @(negedge bench.clk iff bench.dut.u_control.fragment_read);
        force bench.dut.u_control.fragment_write = 1'b1;
        @(negedge bench.clk);
        release bench.dut.u_control.fragment_write;
      end

      default: ;
    endcase
  end

endmodule
