`timescale 1ns/1ps

// Fast clk_dsp root of the derivative in the controller bench, as a second top
module clock_control_fast_root;

  defparam clock_control_tb.u_dsp_clock.FAST_ROOT = 1'b1;

  initial begin
    $display("clock control: clk_dsp root of latch and NAND gates");
  end

  // Enable and select
  // The root acts as the gate and mux only while the enable is low whenever
  // the select is high, so an overlap fails even where no output pulse shows it.
  always @(clock_control_tb.u_dsp_clock.g_fast_root.u_root.enable or
           clock_control_tb.u_dsp_clock.g_fast_root.u_root.select) begin
    if (clock_control_tb.u_dsp_clock.g_fast_root.u_root.enable !== 1'b0 &&
        clock_control_tb.u_dsp_clock.g_fast_root.u_root.select !== 1'b0) begin
      clock_control_tb.fail("clk_dsp root enable high while the scan_clk select is high");
    end
  end

  // Latched enable
  always @(clock_control_tb.u_dsp_clock.g_fast_root.u_root.enable_latched) begin
    if (clock_control_tb.clk_dsp !== 1'b0) begin
      clock_control_tb.fail("clk_dsp root latched enable changed while clk_dsp is high");
    end
  end

  // Released gate and mux from the same enable and select
  logic reference_enable;
  wire  reference_clock;

  always_latch begin
    if (!clock_control_tb.clk_dsp) begin
      reference_enable = clock_control_tb.u_dsp_clock.g_fast_root.u_root.enable;
    end
  end

  assign reference_clock = clock_control_tb.u_dsp_clock.g_fast_root.u_root.select ?
                           clock_control_tb.scan_clk : clock_control_tb.clk_dsp & reference_enable;

  // Compared 10 ps after each change, since the two settle in different
  // orders within a time step
  always @(clock_control_tb.dsp_clock or reference_clock) begin
    #0.01;
    if (clock_control_tb.dsp_clock !== reference_clock) begin
      clock_control_tb.fail($sformatf("clk_dsp output %b where the released root gives %b",
                                      clock_control_tb.dsp_clock, reference_clock));
    end
  end

endmodule
