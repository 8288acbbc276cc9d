`timescale 1ns/1ps

module reset_x_tb;
  `include "lsu_ports.svh"

  localparam realtime CORE_HALF = 3.65;
  localparam realtime FABRIC_HALF = 10.0;
  localparam realtime FABRIC_PHASE = 3.1;
  localparam realtime RESET_START = 2.0;
  localparam realtime RESET_LENGTH = 160.0;     // the shortest reset allowed
  localparam realtime SETTLE = 1.0;             // from the reset edge to the first check
  localparam int CORE_CYCLES_AFTER = 200;

  lsu dut (.*);

  // CLOCKS
  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_HALF) clk_fabric = ~clk_fabric;
  end

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 15;
  localparam int BITS = 18;
  wire [BITS-1:0] control = {req_ready, wb_valid, wb_we0, wb_we1, wb_fault, wb_pop_done, wb_store_error,
                             wb_stores_pending, axi_awvalid, axi_wvalid, axi_arvalid, axi_rready, axi_bready,
                             ahb_hreadyout, ahb_hresp};
  // Values in reset, with ahb_hreadyout high as AHB-Lite asks.
  wire [BITS-1:0] in_reset = 18'b000000000000000010;
  string names [BITS] = '{"req_ready", "wb_valid", "wb_we0", "wb_we1", "wb_fault", "wb_pop_done", "wb_store_error",
                          "wb_stores_pending[3]", "wb_stores_pending[2]", "wb_stores_pending[1]",
                          "wb_stores_pending[0]", "axi_awvalid", "axi_wvalid", "axi_arvalid", "axi_rready",
                          "axi_bready", "ahb_hreadyout", "ahb_hresp"};

  // CHECKS
  int errors = 0;
  int samples = 0;
  int wrong [BITS];
  bit checking = 0;
  bit resetting = 0;

  task automatic sample(string edge_name);
    samples++;
    for (int index = 0; index < BITS; index++) begin
      logic value;
      value = control[BITS - 1 - index];
      if ($isunknown(value) || (resetting && value !== in_reset[BITS - 1 - index])) begin
        errors++;
        wrong[index]++;
        if (wrong[index] == 1)
          $display("%0.1f ns: %s is %b %s, at the %s edge", $realtime, names[index], value,
                   resetting ? "in reset" : "after release", edge_name);
      end
    end
  endtask

  always @(negedge clk_core)
    if (checking)
      sample("core");

  always @(negedge clk_fabric)
    if (checking)
      sample("fabric");

  // RESET SEQUENCE
  initial begin
    #(RESET_START);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    resetting = 1;
    #(SETTLE);
    checking = 1;
    sample("assertion");
    #(RESET_LENGTH - SETTLE);
    sample("release");
    resetting = 0;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (CORE_CYCLES_AFTER) @(posedge clk_core);
    #(CORE_HALF / 2);
    checking = 0;
    sample("end");

    // An idle unit takes requests and ends AHB data phases, which shows that both domains left reset.
    if (req_ready !== 1'b1 || ahb_hreadyout !== 1'b1) begin
      errors++;
      $display("req_ready %b and ahb_hreadyout %b at the end, expected both high", req_ready, ahb_hreadyout);
    end

    for (int index = 0; index < BITS; index++)
      if (wrong[index] > 0)
        $display("%s: wrong at %0d of %0d samples", names[index], wrong[index], samples);

    if (errors == 0) begin
      $display("reset x: PASS, %0d control outputs known at %0d samples", OUTPUTS, samples);
      $finish;
    end
    $display("reset x: FAIL, %0d unknown or wrong values in %0d samples", errors, samples);
    $fatal(1, "reset x failed");
  end
endmodule
