// Root clock controller for one functional domain.
// The root passes one clock gate and then a mux to scan_clk. The gate stays
// open in functional mode and, in test mode, opens only for a window of two
// root cycles after scan_en falls, so capture sees exactly a launch and a
// capture pulse. The mux select follows scan_en resampled on the falling edge
// of scan_clk, so it only moves while scan_clk is low and the gate is closed.
// With FMEQ_FAST_DSP_ROOT defined, a controller with FAST_ROOT set builds its
// gate and mux as fmeq_clock_root, whose clock passes two NAND stages in place
// of the gate and the mux. Without the define the root is built as before.
module fmeq_clock_control #(
  parameter bit FAST_ROOT = 1'b0
) (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic selected,
  output logic clk_out
);

  logic shift_select;
  logic shift_seen;
  logic shift_previous;
  logic capture_start;
  logic [2:0] sequence_stage;
  logic window;
  logic gate_enable;
  logic gated_clock;

  // Shift select on the falling scan_clk edge
  always_ff @(negedge scan_clk or negedge test_mode) begin
    if (!test_mode) begin
      shift_select <= 1'b0;
    end else begin
      shift_select <= scan_en;
    end
  end

  // Capture request into the root domain
  fmeq_sync u_shift_sync (
    .clk      (clk),
    .reset_n  (test_mode),
    .data_in  (shift_select),
    .data_out (shift_seen)
  );

  assign capture_start = shift_previous & ~shift_seen & selected;

  // Two waiting cycles, then two open cycles
  always_ff @(posedge clk or negedge test_mode) begin
    if (!test_mode) begin
      shift_previous <= 1'b0;
      sequence_stage <= '0;
      window <= 1'b0;
    end else begin
      shift_previous <= shift_seen;
      sequence_stage <= {sequence_stage[1:0], capture_start};
      window <= sequence_stage[1] | sequence_stage[2];
    end
  end

  // Root gate and scan mux
  assign gate_enable = ~test_mode | window;

  // The test enable stays low because a gate held open through shift would
  // pass a runt edge when the mux switches back to the root.
`ifdef FMEQ_FAST_DSP_ROOT
  if (FAST_ROOT) begin : g_fast_root
    fmeq_clock_root u_root (
      .clk      (clk),
      .enable   (gate_enable),
      .scan_clk (scan_clk),
      .select   (test_mode & shift_select),
      .clk_out  (clk_out)
    );
  end else begin : g_root
    fmeq_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (1'b0),
      .clk_out     (gated_clock)
    );

    fmeq_clock_mux u_mux (
      .clk0    (gated_clock),
      .clk1    (scan_clk),
      .select  (test_mode & shift_select),
      .clk_out (clk_out)
    );
  end
`else
  fmeq_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .clk_out     (gated_clock)
  );

  fmeq_clock_mux u_mux (
    .clk0    (gated_clock),
    .clk1    (scan_clk),
    .select  (test_mode & shift_select),
    .clk_out (clk_out)
  );
`endif

endmodule
