// ============================================================================
// wdec_checks.sv  Reset and SRAM clock assertions inside the partitions
// ============================================================================

`timescale 1ns/1ps

// A probe whose signal is missing must stop the elaboration, not make a net
`default_nettype none

// ============================================================================
// Codebook macro clock
// ============================================================================

// Every SRAM clock holds while the stall holds the pipeline (WDEC
// specification, section 4.1), and the same clock gates close in idle cycles
// (section 5.3). A macro clock edge therefore comes only with a read or a
// write, that is with the chip enable high. The check sits on the macro's own
// pins, which the RTL and every netlist share. The testbench holds scan_en
// low, and shift opens every gate.
module wdec_macro_clock_check (
  input wire clk,
  input wire ce_in
);

  longint clock_edges = 0;
  longint idle_edges  = 0;

  always @(posedge clk) begin
    clock_edges++;
    if (ce_in === 1'b0) begin
      idle_edges++;
      if (idle_edges <= 4)
        $error("CHECK FAIL %m: [%0.3f ns] macro clock edge with the chip enable low", $realtime);
    end
  end

  final begin
    $display("CHECK %m: %0d macro clock edges, %0d with the chip enable low", clock_edges, idle_edges);
    if (clock_edges == 0)
      $error("CHECK FAIL %m: the macro clock never rose");
  end

endmodule

// ============================================================================
// Stage partition reset
// ============================================================================

// The stage registers rst_n on entry and resets its control state at the next
// edge (WDEC specification, sections 4.1, 7.2 and 7.4), so sum_valid is low
// two edges after rst_n is seen low, up to the first cycle after the reset.
module wdec_stage_reset_check (
  input wire clk,
  input wire rst_n,
  input wire sum_valid
);

  longint reset_edges = 0;
  longint failures    = 0;

  assert property (@(posedge clk) !rst_n |-> ##2 !sum_valid)
    else begin
      failures++;
      if (failures <= 4)
        $error("CHECK FAIL %m: [%0.3f ns] sum_valid %b two edges after rst_n was low", $realtime,
               $sampled(sum_valid));
    end

  always @(negedge clk)
    if (rst_n === 1'b0)
      reset_edges++;

  final begin
    $display("CHECK %m: %0d cycles in reset, %0d failures", reset_edges, failures);
    if (reset_edges < 2)
      $error("CHECK FAIL %m: rst_n was never low for two cycles");
  end

endmodule

// ============================================================================
// Scale partition reset
// ============================================================================

// stall_req and me_valid are registers with a reset (WDEC specification,
// section 4.2), taken into reset one edge after the entry register sees
// rst_n low (sections 7.2 and 7.4). A stall request left over from before the
// reset would hold every partition in the first cycles after it.
module wdec_scale_reset_check (
  input wire clk,
  input wire rst_n,
  input wire stall_req,
  input wire me_valid
);

  longint reset_edges = 0;
  longint failures    = 0;

  assert property (@(posedge clk) !rst_n |-> ##2 (!stall_req && !me_valid))
    else begin
      failures++;
      if (failures <= 4)
        $error("CHECK FAIL %m: [%0.3f ns] stall_req %b me_valid %b two edges after rst_n was low",
               $realtime, $sampled(stall_req), $sampled(me_valid));
    end

  always @(negedge clk)
    if (rst_n === 1'b0)
      reset_edges++;

  final begin
    $display("CHECK %m: %0d cycles in reset, %0d failures", reset_edges, failures);
    if (reset_edges < 2)
      $error("CHECK FAIL %m: rst_n was never low for two cycles");
  end

endmodule

// ============================================================================
// Binding
// ============================================================================

// Each check connects only to ports, so an RTL module and its netlist take
// it alike, and a missing port stops the elaboration.
bind fakeram_256x128 wdec_macro_clock_check u_macro_clock_check (
  .clk   (clk),
  .ce_in (ce_in)
);

bind wdec_stage wdec_stage_reset_check u_stage_reset_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .sum_valid (sum_valid)
);

bind wdec_scale wdec_scale_reset_check u_scale_reset_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .stall_req (stall_req),
  .me_valid  (me_valid)
);

`default_nettype wire
