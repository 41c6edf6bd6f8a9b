// Reset from unknown state
`timescale 1ns/1ps
module veq_reset_tb;

  // Clock periods (ns)
  localparam real TX_PERIOD = 0.6775;
  localparam real HCLK_PERIOD = 2.0;

  // Minimum reset lengths
  localparam real RX_RESET_NS = 6.0;
  localparam int TX_RESET_CYCLES = 3;
  localparam int AHB_RESET_CYCLES = 3;

  // Checked after the last release, in rx_clk cycles
  localparam int CHECK_CYCLES = 200;

  logic         tx_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rx_rst_n = 1'b1;
  logic         tx_rst_n = 1'b1;
  logic         ahb_hresetn = 1'b1;
  logic [143:0] tx_in_data = '0;
  logic         tx_in_valid = 1'b0;

  logic [143:0] dec_data;
  logic         dec_valid;
  logic         fec_clk;
  logic [143:0] tx_out_data;
  logic         tx_out_valid;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [23:0]  scan_out;

  int errors = 0;

  veq_top u_dut (
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .fec_clk       (fec_clk),
    .tx_clk        (tx_clk),
    .tx_in_data    (tx_in_data),
    .tx_in_valid   (tx_in_valid),
    .tx_out_data   (tx_out_data),
    .tx_out_valid  (tx_out_valid),
    .tx_rst_n      (tx_rst_n),
    .rx_rst_n      (rx_rst_n),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0000),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (24'h0),
    .scan_out      (scan_out)
  );

  // Clocks not related to the ADC
  always #(TX_PERIOD / 2) tx_clk = ~tx_clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // Toggle the transmit valid so its registers see both values
  always @(posedge tx_clk) tx_in_valid <= #0.05 ~tx_in_valid;

  // Control outputs at the top and at the partitions' pins
  function automatic string unknown_controls();
    string names = "";
    if ($isunknown(dec_valid)) names = {names, " dec_valid"};
    if ($isunknown(tx_out_valid)) names = {names, " tx_out_valid"};
    if ($isunknown(ahb_hreadyout)) names = {names, " ahb_hreadyout"};
    if ($isunknown(ahb_hresp)) names = {names, " ahb_hresp"};
    if ($isunknown(fec_clk)) names = {names, " fec_clk"};
    if ($isunknown(u_dut.u_slice0.dec_valid)) names = {names, " u_slice0.dec_valid"};
    if ($isunknown(u_dut.u_slice1.dec_valid)) names = {names, " u_slice1.dec_valid"};
    if ($isunknown(u_dut.u_slice2.dec_valid)) names = {names, " u_slice2.dec_valid"};
    if ($isunknown(u_dut.u_slice3.dec_valid)) names = {names, " u_slice3.dec_valid"};
    if ($isunknown(u_dut.u_slice0.cap_busy)) names = {names, " u_slice0.cap_busy"};
    if ($isunknown(u_dut.u_slice1.cap_busy)) names = {names, " u_slice1.cap_busy"};
    if ($isunknown(u_dut.u_slice2.cap_busy)) names = {names, " u_slice2.cap_busy"};
    if ($isunknown(u_dut.u_slice3.cap_busy)) names = {names, " u_slice3.cap_busy"};
    if ($isunknown(u_dut.u_slice0.cap_rd_valid)) names = {names, " u_slice0.cap_rd_valid"};
    if ($isunknown(u_dut.u_slice1.cap_rd_valid)) names = {names, " u_slice1.cap_rd_valid"};
    if ($isunknown(u_dut.u_slice2.cap_rd_valid)) names = {names, " u_slice2.cap_rd_valid"};
    if ($isunknown(u_dut.u_slice3.cap_rd_valid)) names = {names, " u_slice3.cap_rd_valid"};
    if ($isunknown(u_dut.u_adapt.cfg_ack)) names = {names, " u_adapt.cfg_ack"};
    if ($isunknown(u_dut.u_adapt.cfg_err)) names = {names, " u_adapt.cfg_err"};
    if ($isunknown(u_dut.u_adapt.cap_start)) names = {names, " u_adapt.cap_start"};
    if ($isunknown(u_dut.u_adapt.cap_rd_en)) names = {names, " u_adapt.cap_rd_en"};
    if ($isunknown(u_dut.u_adapt.upd_valid)) names = {names, " u_adapt.upd_valid"};
    return names;
  endfunction

  // Start from unknown state with the clocks running and no reset
  initial begin
    string unknown;

    $display("reset bench: clocks running, every register unknown");
    #20;
    unknown = unknown_controls();
    $display("reset bench: unknown before reset:%s", unknown == "" ? " none" : unknown);

    // Apply the three resets at their minimum lengths, each on its own clock
    fork
      begin
        rx_rst_n = 1'b0;
        #(RX_RESET_NS);
        rx_rst_n = 1'b1;
        $display("[%0.3f ns] reset bench: rx_rst_n released after %0.1f ns", $realtime, RX_RESET_NS);
      end
      begin
        #0.1 tx_rst_n = 1'b0;
        #(TX_RESET_CYCLES * TX_PERIOD);
        tx_rst_n = 1'b1;
        $display("[%0.3f ns] reset bench: tx_rst_n released after %0d tx_clk cycles", $realtime, TX_RESET_CYCLES);
      end
      begin
        @(negedge hclk) ahb_hresetn = 1'b0;
        repeat (AHB_RESET_CYCLES) @(posedge hclk);
        #0.1 ahb_hresetn = 1'b1;
        $display("[%0.3f ns] reset bench: ahb_hresetn released after %0d hclk cycles", $realtime, AHB_RESET_CYCLES);
      end
    join

    // Sample the controls at every rx_clk edge and halfway between
    repeat (CHECK_CYCLES * 2) begin
      @(fec_clk);
      #0.15;
      unknown = unknown_controls();
      if (unknown != "") begin
        errors++;
        if (errors <= 10)
          $display("[%0.3f ns] ERROR unknown after reset:%s", $realtime, unknown);
      end
    end

    $display("reset bench: dec_valid=%b tx_out_valid=%b ahb_hreadyout=%b ahb_hresp=%b at %0.3f ns",
             dec_valid, tx_out_valid, ahb_hreadyout, ahb_hresp, $realtime);
    if (errors == 0) begin
      $display("RESET PASS: every control output known for %0d rx_clk cycles after the minimum resets", CHECK_CYCLES);
    end else begin
      $display("RESET FAIL: %0d samples with unknown control outputs", errors);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
