`timescale 1ns/1ps

`define CROSSING_STATE(TOP) { \
    TOP.u_regs.outstanding, TOP.u_regs.aborted, TOP.u_regs.refused, TOP.u_regs.resend_pending, \
    TOP.u_cdc.message_request, TOP.u_cdc.core_link_down, TOP.u_cdc.message_valid, TOP.u_cdc.message_ack, \
    TOP.u_cdc.message_command, TOP.u_cdc.message_readout, TOP.u_cdc.message_keep, TOP.u_cdc.message_saturate, \
    TOP.u_cdc.message_bin_count, TOP.u_cdc.events, TOP.u_cdc.status_request, TOP.u_cdc.status_bits, \
    TOP.u_cdc.fabric_link_down}

`define CROSSING_LATE(NAME, PATH) \
      NAME: begin \
        split = dut.PATH !== shadow.PATH; \
        dut.PATH = shadow.PATH; \
      end

module reset_crossing_tb;

  localparam int LANES = 8;
  localparam int BINS = 1024;

  // times in ps
  localparam longint HCLK_PERIOD = 2510;
  localparam longint HCLK_PHASE = 300;
  localparam longint CORE_LATE = 200;
  localparam longint FABRIC_LATE = 300;
  localparam longint RESET_LEAD = 50;
  localparam longint EDGE_MARGIN = 30;
  localparam longint IDLE_LIMIT = 6000000;

  localparam bit [3:0] CONFIG = 4'h0;
  localparam bit [3:0] BIN_COUNT = 4'h4;
  localparam bit [3:0] CTRL = 4'h8;
  localparam bit [3:0] STATUS = 4'hC;

  localparam int BUSY = 0;
  localparam int CORE_IN_RESET = 1;
  localparam int DONE = 2;
  localparam int DROPPED = 3;
  localparam int REFUSED = 5;
  localparam int ABORTED = 6;

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  logic vec_valid;
  logic [LANES*10-1:0] vec_index;
  logic [LANES*16-1:0] vec_weight;
  logic [LANES-1:0] vec_mask;
  logic m_axis_tready;

  logic hsel;
  logic [31:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;

  wire vec_ready;
  wire [255:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire [7:0] scan_out;

  wire shadow_vec_ready;
  wire [255:0] shadow_tdata;
  wire shadow_tvalid;
  wire shadow_tlast;
  wire [31:0] shadow_hrdata;
  wire shadow_hreadyout;
  wire shadow_hresp;
  wire [7:0] shadow_scan_out;

  wire hready = hreadyout;

  henan_hist dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_index(vec_index),
    .vec_weight(vec_weight),
    .vec_mask(vec_mask),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(3'd0),
    .hprot(4'd0),
    .hmastlock(1'b0),
    .hready(hready),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // The shadow reads each reset indication of the other domain late by a part of a cycle, so at the
  // edge where the indication changes its flops take the next state of the old value. One named flop
  // of dut then takes the shadow's value, as if the indication reached that flop after the edge and
  // every other flop before it. Only dut's ports are judged.
  henan_hist shadow (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .vec_valid(vec_valid),
    .vec_ready(shadow_vec_ready),
    .vec_index(vec_index),
    .vec_weight(vec_weight),
    .vec_mask(vec_mask),
    .m_axis_tdata(shadow_tdata),
    .m_axis_tvalid(shadow_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(shadow_tlast),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(3'd0),
    .hprot(4'd0),
    .hmastlock(1'b0),
    .hready(hready),
    .hwdata(hwdata),
    .hrdata(shadow_hrdata),
    .hreadyout(shadow_hreadyout),
    .hresp(shadow_hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(shadow_scan_out)
  );

  // late reset indications of the shadow
  bit core_late_on;
  bit fabric_late_on;
  wire core_seen_delayed;
  wire fabric_seen_delayed;

  assign #(CORE_LATE / 1000.0) core_seen_delayed = dut.u_cdc.core_reset_seen_n;
  assign #(FABRIC_LATE / 1000.0) fabric_seen_delayed = dut.u_cdc.fabric_reset_seen_n;

  wire core_seen_shadow = core_late_on ? core_seen_delayed : dut.u_cdc.core_reset_seen_n;
  wire fabric_seen_shadow = fabric_late_on ? fabric_seen_delayed : dut.u_cdc.fabric_reset_seen_n;

  initial begin
    force shadow.u_cdc.core_reset_seen_n = core_seen_shadow;
    force shadow.u_cdc.fabric_reset_seen_n = fabric_seen_shadow;
  end

  // clocks
  longint clk_period;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic wait_until(longint time_ps);
    if (time_ps > now_ps()) #((time_ps - now_ps()) / 1000.0);
  endtask

  // first edge of a clock strictly after a time, the clock's edges lying at phase + k * period
  function automatic longint edge_after(longint phase, longint period, longint time_ps);
    if (time_ps < phase) return phase;
    return phase + ((time_ps - phase) / period + 1) * period;
  endfunction

  initial begin
    clk = 0;
    wait (clk_period > 0);
    #(clk_period / 1000.0);
    forever begin
      clk = 1;
      #((clk_period / 2) / 1000.0);
      clk = 0;
      #((clk_period - clk_period / 2) / 1000.0);
    end
  end

  initial begin
    hclk = 0;
    #(HCLK_PHASE / 1000.0);
    forever begin
      hclk = 1;
      #((HCLK_PERIOD / 2) / 1000.0);
      hclk = 0;
      #((HCLK_PERIOD - HCLK_PERIOD / 2) / 1000.0);
    end
  end

  function automatic longint clk_edge_after(longint time_ps);
    return edge_after(clk_period, clk_period, time_ps);
  endfunction

  function automatic longint hclk_edge_after(longint time_ps);
    return edge_after(HCLK_PHASE, HCLK_PERIOD, time_ps);
  endfunction

  // run state
  string problems;
  int bench_errors;
  bit lockstep;

  task automatic problem(string text);
    problems = problems == "" ? text : {problems, "; ", text};
  endtask

  task automatic bench_error(string text);
    $display("CROSSING ERROR at %0.3f ns: %s", $realtime, text);
    bench_errors++;
  endtask

  // the two copies agree at their ports until the split edge
  always @(negedge clk) begin
    if (lockstep && {vec_ready, m_axis_tvalid, m_axis_tvalid ? {m_axis_tlast, m_axis_tdata} : 257'd0} !==
                    {shadow_vec_ready, shadow_tvalid, shadow_tvalid ? {shadow_tlast, shadow_tdata} : 257'd0}) begin
      bench_error("the shadow left step on the stream or intake");
      lockstep = 0;
    end
  end

  always @(negedge hclk) begin
    if (lockstep && {hreadyout, hrdata} !== {shadow_hreadyout, shadow_hrdata}) begin
      bench_error("the shadow left step on the register slave");
      lockstep = 0;
    end
  end

  task automatic expect_in_step();
    if (`CROSSING_STATE(dut) !== `CROSSING_STATE(shadow)) bench_error("the shadow's state differs before the split edge");
  endtask

  task automatic expect_split_indication(bit fabric);
    if (fabric ? {dut.u_cdc.fabric_reset_seen_n, shadow.u_cdc.fabric_reset_seen_n} !== 2'b01
               : {dut.u_cdc.core_reset_seen_n, shadow.u_cdc.core_reset_seen_n} !== 2'b01)
      bench_error("the reset indication is not split across the edge");
  endtask

  task automatic take_late(string consumer, output bit split);
    split = 0;
    case (consumer)
      "none": ;
      `CROSSING_LATE("outstanding", u_regs.outstanding)
      `CROSSING_LATE("aborted", u_regs.aborted)
      `CROSSING_LATE("refused", u_regs.refused)
      `CROSSING_LATE("resend_pending", u_regs.resend_pending)
      `CROSSING_LATE("message_request", u_cdc.message_request)
      `CROSSING_LATE("core_link_down", u_cdc.core_link_down)
      `CROSSING_LATE("message_valid", u_cdc.message_valid)
      `CROSSING_LATE("message_ack", u_cdc.message_ack)
      `CROSSING_LATE("message_command", u_cdc.message_command)
      `CROSSING_LATE("message_readout", u_cdc.message_readout)
      `CROSSING_LATE("message_keep", u_cdc.message_keep)
      `CROSSING_LATE("message_saturate", u_cdc.message_saturate)
      `CROSSING_LATE("message_bin_count", u_cdc.message_bin_count)
      `CROSSING_LATE("events", u_cdc.events)
      `CROSSING_LATE("status_request", u_cdc.status_request)
      `CROSSING_LATE("status_bits", u_cdc.status_bits)
      `CROSSING_LATE("fabric_link_down", u_cdc.fabric_link_down)
      default: bench_error({"unknown consumer ", consumer});
    endcase
    lockstep = 0;
  endtask

  // register slave, one transfer at a time
  task automatic wait_ready(string what);
    int edges = 0;
    do begin
      @(posedge hclk);
      edges++;
    end while (hready !== 1'b1 && edges < 400);
    if (hready !== 1'b1) problem({what, " never ends"});
  endtask

  task automatic ahb_write(bit [3:0] offset, bit [31:0] data);
    hsel <= 1;
    haddr <= {28'd0, offset};
    htrans <= 2'b10;
    hwrite <= 1;
    hsize <= 3'd2;
    wait_ready("write address phase");
    hsel <= 0;
    htrans <= 2'b00;
    hwdata <= data;
    wait_ready("write data phase");
  endtask

  task automatic ahb_read(bit [3:0] offset, output bit [31:0] data);
    hsel <= 1;
    haddr <= {28'd0, offset};
    htrans <= 2'b10;
    hwrite <= 0;
    hsize <= 3'd2;
    wait_ready("read address phase");
    hsel <= 0;
    htrans <= 2'b00;
    wait_ready("read data phase");
    data = hrdata;
  endtask

  task automatic wait_idle(output bit [31:0] status);
    longint start = now_ps();
    do begin
      ahb_read(STATUS, status);
      if (now_ps() - start > IDLE_LIMIT) begin
        problem($sformatf("STATUS stays %02h", status[7:0]));
        return;
      end
    end while (status[BUSY] || status[CORE_IN_RESET]);
  endtask

  // vectors and the expected counts
  int unsigned expected[BINS];

  task automatic send_vectors(int count);
    for (int n = 0; n < count; n++) begin
      logic [LANES*10-1:0] index;
      logic [LANES*16-1:0] weight;
      for (int lane = 0; lane < LANES; lane++) begin
        index[lane*10 +: 10] = 10'($urandom % BINS);
        weight[lane*16 +: 16] = 16'(1 + $urandom % 1000);
        expected[index[lane*10 +: 10]] += weight[lane*16 +: 16];
      end
      vec_valid <= 1;
      vec_index <= index;
      vec_weight <= weight;
      vec_mask <= '1;
      do @(posedge clk); while (vec_ready !== 1'b1);
    end
    vec_valid <= 0;
    repeat (20) @(posedge clk);
  endtask

  // readout stream
  bit readout_open;
  int beats;
  int beats_unwritten;
  int bins_wrong;

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (!readout_open) begin
        beats_unwritten++;
      end else begin
        for (int lane = 0; lane < 8; lane++) begin
          if (m_axis_tdata[32*lane +: 32] !== expected[8*beats + lane]) bins_wrong++;
          expected[8*beats + lane] = 0;
        end
        if (m_axis_tlast !== (beats == BINS / 8 - 1)) bins_wrong++;
        beats++;
      end
    end
  end

  task automatic run_readout();
    bit [31:0] status;
    beats = 0;
    bins_wrong = 0;
    readout_open = 1;
    ahb_write(CTRL, 32'h2);
    wait_idle(status);
    readout_open = 0;
    if (beats != BINS / 8) problem($sformatf("the READOUT sent %0d of %0d beats", beats, BINS / 8));
    if (bins_wrong != 0) problem($sformatf("the READOUT differs from the vectors sent in %0d bins", bins_wrong));
    if (!status[DONE]) problem("no DONE after the READOUT");
    ahb_write(STATUS, 32'h7C);
  endtask

  task automatic run_clear();
    bit [31:0] status;
    ahb_write(CTRL, 32'h1);
    wait_idle(status);
    if (!status[DONE]) problem("no DONE after the CLEAR");
    ahb_write(STATUS, 32'h7C);
    expected = '{default: 0};
  endtask

  task automatic power_up();
    bit [31:0] status;
    core_late_on = 0;
    fabric_late_on = 0;
    vec_valid <= 0;
    hsel <= 0;
    htrans <= 2'b00;
    rst_n = 0;
    hresetn = 0;
    repeat (3) @(posedge hclk);
    lockstep = 1;
    #0.01 hresetn = 1;
    #5.3 rst_n = 1;
    expected = '{default: 0};
    readout_open = 0;
    beats_unwritten = 0;
    problems = "";
    wait_idle(status);
    if (status[6:0] != 7'd0) bench_error($sformatf("STATUS %02h after power-up", status[7:0]));
  endtask

  // results
  int runs[string];
  int failures[string];

  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  task automatic report(string case_name, string scenario, string consumer, bit split, bit [31:0] status);
    if (beats_unwritten != 0) problem($sformatf("%0d beats of a READOUT nobody wrote", beats_unwritten));
    runs[case_name]++;
    if (problems != "") failures[case_name]++;
    $display("case %s %s late %s %s STATUS %02h  %s", case_name, padded(scenario, 22), padded(consumer, 18),
             padded(split ? "split" : "no split", 8), status[7:0], problems == "" ? "pass" : {"FAIL: ", problems});
  endtask

  // case A: a READOUT streams when rst_n falls just before an hclk edge
  task automatic readout_cut(string consumer);
    bit [31:0] status;
    bit split;
    longint reset_edge;
    power_up();
    send_vectors(32);
    readout_open = 1;
    beats = 0;
    ahb_write(CTRL, 32'h2);
    for (int edges = 0; beats < 8 && edges < 2000; edges++) @(posedge clk);
    if (beats < 8) bench_error("the READOUT did not start");

    reset_edge = hclk_edge_after(now_ps() + 500);
    expect_in_step();
    core_late_on = 1;
    wait_until(reset_edge - RESET_LEAD);
    rst_n = 0;
    readout_open = 0;
    expected = '{default: 0};
    wait_until(reset_edge + 10);
    expect_split_indication(0);
    take_late(consumer, split);
    wait_until(reset_edge + CORE_LATE + 500);
    core_late_on = 0;

    #20.0 rst_n = 1;
    wait_idle(status);
    if (!status[ABORTED]) problem("ABORTED 0 for a READOUT that a core reset cut off");
    report("A", "readout cut", consumer, split, status);
  endtask

  // case A: a CTRL write of READOUT ends on the hclk edge that rst_n falls just before
  task automatic command_at_reset(string consumer);
    bit [31:0] status;
    bit split;
    longint write_edge;
    power_up();
    @(posedge hclk);
    hsel <= 1;
    haddr <= {28'd0, CTRL};
    htrans <= 2'b10;
    hwrite <= 1;
    hsize <= 3'd2;
    @(posedge hclk);
    if (hready !== 1'b1) bench_error("the CTRL write met a busy slave");
    hsel <= 0;
    htrans <= 2'b00;
    hwdata <= 32'h2;
    write_edge = hclk_edge_after(now_ps());

    expect_in_step();
    core_late_on = 1;
    wait_until(write_edge - RESET_LEAD);
    rst_n = 0;
    @(posedge hclk);
    if (now_ps() != write_edge || hready !== 1'b1) bench_error("the CTRL write did not end on the reset edge");
    #0.01;
    expect_split_indication(0);
    take_late(consumer, split);
    wait_until(write_edge + CORE_LATE + 500);
    core_late_on = 0;

    #20.0 rst_n = 1;
    wait_idle(status);
    if (!status[REFUSED] && !status[ABORTED] && !status[DONE])
      problem("the CTRL write was neither refused nor started");
    if (status[REFUSED] && (status[ABORTED] || status[DONE]))
      problem("the CTRL write was both refused and started");
    report("A", "command at reset", consumer, split, status);
  endtask

  // case B: the core takes a configuration in the clk cycle that ends just after the hclk edge at
  // which hresetn is low; the message before it in the channel was a CLEAR or a READOUT
  task automatic message_at_reset(string consumer, bit previous_readout);
    bit [31:0] status;
    bit split;
    longint address_edge;
    longint write_edge;
    longint reset_edge;
    longint take_edge;
    int attempts = 0;
    power_up();
    if (previous_readout) begin
      send_vectors(16);
      run_readout();
    end else begin
      run_clear();
    end
    send_vectors(32);

    // The request rises at the edge that ends the write, and the core takes it on its third clk edge
    // after that. The write starts where that edge falls just after the next hclk edge.
    do begin
      @(posedge hclk);
      address_edge = now_ps();
      write_edge = address_edge + 2 * HCLK_PERIOD;
      reset_edge = write_edge + HCLK_PERIOD;
      take_edge = clk_edge_after(write_edge) + 2 * clk_period;
      attempts++;
    end while (!(take_edge - reset_edge > EDGE_MARGIN && take_edge - reset_edge < FABRIC_LATE - EDGE_MARGIN &&
                 clk_edge_after(write_edge) - write_edge > EDGE_MARGIN) && attempts < 400);
    if (attempts >= 400) bench_error("no hclk edge fits the message take");

    hsel <= 1;
    haddr <= {28'd0, CONFIG};
    htrans <= 2'b10;
    hwrite <= 1;
    hsize <= 3'd2;
    @(posedge hclk);
    if (hready !== 1'b1) bench_error("the CONFIG write met a busy slave");
    hsel <= 0;
    htrans <= 2'b00;
    hwdata <= 32'h1;
    @(posedge hclk);
    if (now_ps() != write_edge || hready !== 1'b1) bench_error("the CONFIG write did not end on time");

    expect_in_step();
    fabric_late_on = 1;
    #1.0 hresetn = 0;
    @(posedge hclk);
    #0.01 hresetn = 1;
    wait_until(take_edge + 10);
    if (shadow.u_cdc.message_valid !== 1'b1) bench_error("the shadow did not take the message on the split edge");
    expect_split_indication(1);
    take_late(consumer, split);
    wait_until(take_edge + FABRIC_LATE + 500);
    fabric_late_on = 0;

    wait_idle(status);
    if (status[DONE]) begin
      problem("DONE without a command written");
      ahb_write(STATUS, 32'h04);
    end
    run_readout();
    report("B", previous_readout ? "message after READOUT" : "message after CLEAR", consumer, split, status);
  endtask

  // case B: a DROPPED event is launched to the fabric in the clk cycle that ends just after the hclk
  // edge at which hresetn is low
  task automatic event_at_reset(string consumer);
    bit [31:0] status;
    bit split;
    longint accept_edge;
    longint launch_edge;
    longint reset_edge;
    longint latency;
    int attempts = 0;
    power_up();
    ahb_write(BIN_COUNT, 512);
    wait_idle(status);

    // latency from a vector taken to its event's launch
    vec_valid <= 1;
    vec_index <= {LANES{10'd700}};
    vec_weight <= '1;
    vec_mask <= 8'h01;
    do @(posedge clk); while (vec_ready !== 1'b1);
    accept_edge = now_ps();
    vec_valid <= 0;
    @(posedge dut.u_cdc.status_request);
    latency = now_ps() - accept_edge;
    repeat (100) @(posedge clk);
    wait_idle(status);
    if (!status[DROPPED]) problem("no DROPPED for a lane above BIN_COUNT");
    ahb_write(STATUS, 32'h7C);

    // the CLEAR leaves its DONE in the launched bits, where a split launch could resend it
    run_clear();
    repeat (40) @(posedge clk);

    do begin
      @(posedge clk);
      accept_edge = now_ps() + clk_period;
      launch_edge = accept_edge + latency;
      reset_edge = hclk_edge_after(launch_edge - FABRIC_LATE + EDGE_MARGIN);
      attempts++;
    end while (!(launch_edge - reset_edge > EDGE_MARGIN && reset_edge - now_ps() > 2000) && attempts < 400);
    if (attempts >= 400) bench_error("no hclk edge fits the event launch");

    vec_valid <= 1;
    @(posedge clk);
    if (vec_ready !== 1'b1) bench_error("the timed vector was not taken");
    vec_valid <= 0;

    expect_in_step();
    fabric_late_on = 1;
    wait_until(reset_edge - 1000);
    hresetn = 0;
    wait_until(reset_edge + 10);
    hresetn = 1;
    wait_until(launch_edge + 10);
    if (shadow.u_cdc.status_request !== 1'b1) bench_error("the shadow did not launch the event on the split edge");
    expect_split_indication(1);
    take_late(consumer, split);
    wait_until(launch_edge + FABRIC_LATE + 500);
    fabric_late_on = 0;

    wait_idle(status);
    if (status[DONE]) problem("DONE without a command written");
    ahb_write(BIN_COUNT, 512);
    wait_idle(status);
    ahb_write(STATUS, 32'h7C);
    vec_valid <= 1;
    do @(posedge clk); while (vec_ready !== 1'b1);
    vec_valid <= 0;
    wait_idle(status);
    repeat (100) @(posedge clk);
    ahb_read(STATUS, status);
    if (!status[DROPPED]) problem("no DROPPED for a lane above BIN_COUNT after the fabric reset");
    report("B", "event at reset", consumer, split, status);
  endtask

  string core_consumers[] = '{"none", "outstanding", "aborted", "refused", "resend_pending", "message_request",
                              "core_link_down"};
  string fabric_consumers[] = '{"none", "message_valid", "message_ack", "message_command", "message_readout",
                                "message_keep", "message_saturate", "message_bin_count", "events",
                                "status_request", "status_bits", "fabric_link_down"};

  initial begin
    real period_ns;
    int failed_cases;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    clk_period = longint'(period_ns * 1000.0);
    m_axis_tready = 1;
    vec_valid = 0;
    vec_index = '0;
    vec_weight = '0;
    vec_mask = '0;
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;

    foreach (core_consumers[i]) readout_cut(core_consumers[i]);
    foreach (core_consumers[i]) command_at_reset(core_consumers[i]);
    foreach (fabric_consumers[i]) message_at_reset(fabric_consumers[i], 0);
    foreach (fabric_consumers[i]) message_at_reset(fabric_consumers[i], 1);
    foreach (fabric_consumers[i]) event_at_reset(fabric_consumers[i]);

    $display("%0d runs in %0.1f us", runs.sum(), $realtime / 1000.0);
    failed_cases = 0;
    foreach (runs[name]) begin
      if (failures.exists(name)) begin
        $display("CASE %s FAIL: %0d of %0d runs", name, failures[name], runs[name]);
        failed_cases++;
      end else begin
        $display("CASE %s PASS: %0d runs", name, runs[name]);
      end
    end
    if (failed_cases == 0 && bench_errors == 0) begin
      $display("CROSSING PASS");
    end else begin
      $display("CROSSING FAIL");
      $error("reset crossing checks failed");
    end
    $finish;
  end

  initial begin
    #200000.0;
    bench_error("watchdog");
    $display("CROSSING FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
