`timescale 1ns/1ps

module idle_tb;

  localparam LANES = 8;
  localparam real CORE_HALF = 0.5;
  localparam real FABRIC_HALF = 1.25;
  localparam [31:0] STATUS_ADDRESS = 32'h0000_000c;

  reg                   clk = 0;
  reg                   rst_n = 0;
  reg                   hclk = 0;
  reg                   hresetn = 0;
  reg                   vec_valid = 0;
  reg  [LANES*10-1:0]   vec_index = 0;
  reg  [LANES*16-1:0]   vec_weight = 0;
  reg  [LANES-1:0]      vec_mask = 0;
  reg                   m_axis_tready = 1;
  reg                   hsel = 0;
  reg  [31:0]           haddr = 0;
  reg  [1:0]            htrans = 0;
  reg                   hwrite = 0;
  reg  [2:0]            hsize = 3'd2;
  reg  [2:0]            hburst = 0;
  reg  [3:0]            hprot = 0;
  reg                   hmastlock = 0;
  reg  [31:0]           hwdata = 0;
  reg                   scan_en = 0;
  reg                   test_mode = 0;
  reg  [7:0]            scan_in = 0;

  wire                  vec_ready;
  wire [255:0]          m_axis_tdata;
  wire                  m_axis_tvalid;
  wire                  m_axis_tlast;
  wire [31:0]           hrdata;
  wire                  hreadyout;
  wire                  hresp;
  wire [7:0]            scan_out;

  // single slave on the bus, so the bus ready is the slave's own
  wire                  hready = hreadyout !== 1'b0;

  henan_hist dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .vec_valid     (vec_valid),
    .vec_ready     (vec_ready),
    .vec_index     (vec_index),
    .vec_weight    (vec_weight),
    .vec_mask      (vec_mask),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hmastlock     (hmastlock),
    .hready        (hready),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CORE_HALF) clk = ~clk;
  always #(FABRIC_HALF) hclk = ~hclk;

  // idle window in ns
  real    window_start = 1000.1;
  real    window_length = 2000.0;
  reg     [31:0] status;
  integer ready_low = 0;
  integer beats_offered = 0;
  reg     in_window = 0;
  string  vcd_file;

  task read_register(input [31:0] address, output [31:0] value);
    integer cycles;
    begin
      @(posedge hclk);
      #0.1;
      hsel = 1;
      htrans = 2'b10;
      haddr = address;
      hwrite = 0;
      @(posedge hclk);
      #0.1;
      hsel = 0;
      htrans = 2'b00;
      haddr = 0;
      cycles = 0;
      do begin
        @(negedge hclk);
        cycles = cycles + 1;
      end while (hreadyout !== 1'b1 && cycles < 16);
      if (hreadyout !== 1'b1) begin
        $display("IDLE BENCH FAIL: no end to the read of 0x%08h after %0d cycles", address, cycles);
        $fatal(1);
      end
      value = hrdata;
    end
  endtask

  // the intake stays open and nothing is offered on the stream while the activity is recorded
  always @(negedge clk) begin
    if (in_window) begin
      if (vec_ready !== 1'b1) ready_low = ready_low + 1;
      if (m_axis_tvalid !== 1'b0) beats_offered = beats_offered + 1;
    end
  end

  initial begin
    void'($value$plusargs("window_start=%f", window_start));
    void'($value$plusargs("window_length=%f", window_length));

    // both resets released, the fabric's just after an hclk edge as AHB systems do
    repeat (20) @(posedge hclk);
    #0.1 hresetn = 1;
    @(posedge clk);
    #0.3 rst_n = 1;

    // The start-up clear takes 128 core cycles after the two-stage reset synchronizer, and the
    // channel restart with the fabric's configuration adds a few tens of cycles of either clock.
    // The window opens far later, and STATUS must show the core out of reset and not busy first.
    #(window_start - 100.0 - $realtime);
    read_register(STATUS_ADDRESS, status);
    $display("%0.1f ns: STATUS 0x%08h, vec_ready %b, m_axis_tvalid %b", $realtime, status, vec_ready,
             m_axis_tvalid);
    if (status[1:0] !== 2'b00 || vec_ready !== 1'b1 || m_axis_tvalid !== 1'b0) begin
      $display("IDLE BENCH FAIL: the unit is not idle before the window (CORE_IN_RESET %b, BUSY %b)",
               status[1], status[0]);
      $fatal(1);
    end

    #(window_start - $realtime);
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(0, dut);
    end
    in_window = 1;
    $display("%0.1f ns: window opens for %0.1f ns", $realtime, window_length);
    #(window_length);
    $dumpflush;
    in_window = 0;

    if (ready_low != 0 || beats_offered != 0) begin
      $display("IDLE BENCH FAIL: vec_ready low in %0d and m_axis_tvalid not low in %0d core cycles of the window",
               ready_low, beats_offered);
      $fatal(1);
    end
    $display("%0.1f ns: window closes", $realtime);
    $display("IDLE BENCH PASS");
    $finish;
  end

endmodule
