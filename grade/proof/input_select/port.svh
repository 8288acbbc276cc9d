
  // ENTRY ORDER
  // entry1 is filled only behind entry0, and the run starts in reset.
  reg check_started = 1'b0;

  always @(posedge clk)
    check_started <= 1'b1;

  always @(*) begin
    if (!check_started)
      assume (!rst_n);
    assert (!valid1 || valid0);
  end
