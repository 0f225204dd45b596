// ---------------------------------------------------------------------------
// clock_gate_model.sv : latch model of the kit clock gate for Verilator
// ---------------------------------------------------------------------------

// The kit model takes its inputs through timing-check delays, which Verilator
// leaves undriven, so the gate is modelled from its function instead.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = ENA || SE;
    end
  end

  assign GCLK = CLK && enabled;

endmodule
