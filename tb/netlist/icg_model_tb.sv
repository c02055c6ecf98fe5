// =============================================================================
// icg_model_tb.sv - project clock gate model against the kit's cells
// =============================================================================

`timescale 1ns/1ps

module icg_model_tb;

  localparam int      STEPS = 20000;
  localparam realtime STEP  = 0.1ns;

  logic clk;
  logic enable;
  logic test_enable;
  logic project_gclk;
  logic kit_gclk;
  logic kit_large_gclk;

  ICGx1_ASAP7_75t_L u_project (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (project_gclk)
  );

  ICGx1_ASAP7_75t_R u_kit (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (kit_gclk)
  );

  ICGx8DC_ASAP7_75t_R u_kit_large (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (kit_large_gclk)
  );

  // Enables change in either clock phase, also while the clock is high
  int unsigned state = 32'h1234_5678;
  int          errors = 0;
  int          pulses = 0;

  initial begin
    clk         = 1'b0;
    enable      = 1'b0;
    test_enable = 1'b0;
    for (int step = 0; step < STEPS; step++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      if (step % 5 == 4) begin
        clk = ~clk;
      end
      if (state[3:0] < 4'd3) begin
        enable = ~enable;
      end
      if (state[7:4] < 4'd2) begin
        test_enable = ~test_enable;
      end
      #(STEP / 2);
      if (project_gclk !== kit_gclk || project_gclk !== kit_large_gclk) begin
        errors++;
        if (errors <= 10) begin
          $error("step %0d: CLK %b ENA %b SE %b: project GCLK %b, kit ICGx1 %b, kit ICGx8DC %b",
                 step, clk, enable, test_enable, project_gclk, kit_gclk, kit_large_gclk);
        end
      end
      if (project_gclk === 1'b1 && step % 5 == 4) begin
        pulses++;
      end
      #(STEP / 2);
    end
    if (errors != 0) begin
      $error("clock gate model: %0d differences from the kit", errors);
    end else begin
      $display("clock gate model: PASS, %0d steps and %0d gated clock pulses alike", STEPS, pulses);
    end
    $finish;
  end

endmodule
