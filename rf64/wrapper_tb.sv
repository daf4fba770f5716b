module wrapper_tb;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        ren = 1'b0;
  logic [6:0]  raddr = '0;
  logic        wen = 1'b0;
  logic [6:0]  waddr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] wmask = '0;
  wire  [63:0] rdata_reference;
  wire  [63:0] rdata_split;

  always #5 clk = ~clk;

  hist_sram_reference u_reference (
    .clk   (clk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata_reference),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wdata),
    .wmask (wmask)
  );

  hist_sram_split u_split (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (ren),
    .raddr   (raddr),
    .rdata   (rdata_split),
    .wen     (wen),
    .waddr   (waddr),
    .wdata   (wdata),
    .wmask   (wmask)
  );

  int unsigned seed;
  int unsigned cycles;
  int unsigned cycle;
  int unsigned reads;
  int unsigned writes;
  int unsigned collisions;
  int unsigned held;
  int unsigned scan_cycles;
  int unsigned known;
  int unsigned mismatches;
  logic        last_half;
  logic        last_half_known;

  function automatic logic [63:0] random_mask();
    case ($urandom_range(4))
      0: return '1;
      1: return {32'h0, 32'hffff_ffff};
      2: return {32'hffff_ffff, 32'h0};
      3: return '0;
      default: return {$urandom, $urandom};
    endcase
  endfunction

  // one cycle's inputs: random ports, with a read of the word being written or of the same word in
  // the other half now and then, and scan_en raised in the random phase only
  task automatic drive(input bit fill, input int unsigned index);
    if (fill) begin
      wen = 1'b1;
      waddr = index[6:0];
      wmask = '1;
      ren = $urandom_range(1);
      raddr = $urandom;
      scan_en = 1'b0;
    end else begin
      wen = $urandom_range(1);
      waddr = $urandom;
      wmask = random_mask();
      ren = $urandom_range(3) == 0 ? 1'b0 : $urandom_range(1);
      case ($urandom_range(7))
        0, 1: raddr = waddr;
        2: raddr = waddr ^ 7'h40;
        default: raddr = $urandom;
      endcase
      scan_en = $urandom_range(3) == 0;
    end
    wdata = {$urandom, $urandom};
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 200000;
    end
    void'($urandom(seed));
    last_half_known = 1'b0;

    for (cycle = 0; cycle < cycles + 128; cycle++) begin
      @(negedge clk);

      // read data of both wrappers after the last edge
      if (rdata_reference !== rdata_split) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("mismatch at cycle %0d: reference %h, split %h (ren %b raddr %h, last read half %b)",
                   cycle, rdata_reference, rdata_split, ren, raddr, last_half);
        end
      end
      if (!$isunknown(rdata_reference)) begin
        known++;
      end

      drive(cycle < 128, cycle);

      // counts of what the cycle exercises
      reads += ren;
      writes += wen;
      scan_cycles += scan_en;
      if (ren && wen && raddr == waddr) begin
        collisions++;
      end
      if (!ren && last_half_known && raddr[6] != last_half) begin
        held++;
      end
      if (ren) begin
        last_half = raddr[6];
        last_half_known = 1'b1;
      end
    end

    @(negedge clk);
    $display("%0d cycles, %0d reads, %0d writes, %0d reads of the word being written, %0d cycles without a read addressing the other half, %0d with scan_en, %0d with known read data, %0d mismatches",
             cycle, reads, writes, collisions, held, scan_cycles, known, mismatches);
    if (mismatches != 0) begin
      $display("WRAPPER FAIL: %0d mismatches", mismatches);
      $error("read data differ");
    end else if (held == 0 || collisions == 0 || scan_cycles == 0 || known < cycles / 2) begin
      $display("WRAPPER FAIL: the traffic missed a case");
      $error("traffic too narrow");
    end else begin
      $display("WRAPPER PASS");
    end
    $finish;
  end

endmodule
