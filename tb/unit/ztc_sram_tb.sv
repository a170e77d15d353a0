// Unit testbench of the three SRAM wrappers: random accesses under random freezes against a reference memory.
`timescale 1ns/1ps

module ztc_sram_tb;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  always #0.5 clk = !clk;

  int unsigned seed = 1;
  int          freeze_pct = 40;
  int          errors = 0;
  int          reads_checked = 0;
  int          held_reads = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("freeze_pct=%d", freeze_pct));
    void'($urandom(seed));
  end

  // DESIGN
  logic         freeze = 1'b0;

  logic         wide_ce = 1'b0;
  logic         wide_we = 1'b0;
  logic [5:0]   wide_addr = '0;
  logic [255:0] wide_wdata = '0;
  logic [255:0] wide_rdata;

  logic         deep_ce = 1'b0;
  logic         deep_we = 1'b0;
  logic [7:0]   deep_addr = '0;
  logic [63:0]  deep_wdata = '0;
  logic [63:0]  deep_rdata;

  logic         fifo_wen = 1'b0;
  logic [5:0]   fifo_waddr = '0;
  logic [63:0]  fifo_wdata = '0;
  logic         fifo_ren = 1'b0;
  logic [5:0]   fifo_raddr = '0;
  logic [63:0]  fifo_rdata;

  ztc_sram_sp_64x256 u_wide (
    .clk (clk), .freeze (freeze), .ce (wide_ce), .we (wide_we), .addr (wide_addr), .wdata (wide_wdata),
    .rdata (wide_rdata)
  );

  ztc_sram_sp_256x64 u_deep (
    .clk (clk), .freeze (freeze), .ce (deep_ce), .we (deep_we), .addr (deep_addr), .wdata (deep_wdata),
    .rdata (deep_rdata)
  );

  ztc_sram_2p_64x64 u_fifo (
    .clk (clk), .freeze (freeze), .wen (fifo_wen), .waddr (fifo_waddr), .wdata (fifo_wdata), .ren (fifo_ren),
    .raddr (fifo_raddr), .rdata (fifo_rdata)
  );

  // REFERENCE
  logic [255:0] wide_mem [64];
  logic [63:0]  deep_mem [256];
  logic [63:0]  fifo_mem [64];
  logic         wide_known [64];
  logic         deep_known [256];
  logic         fifo_known [64];

  // Inputs change on falling edges. A read issued in an unfrozen cycle is due
  // in the next unfrozen cycle.
  logic         wide_due = 1'b0;
  logic         deep_due = 1'b0;
  logic         fifo_due = 1'b0;
  logic [255:0] wide_expected;
  logic [63:0]  deep_expected;
  logic [63:0]  fifo_expected;
  logic         frozen_since_read = 1'b0;

  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic check(input string name, input logic [255:0] value, input logic [255:0] expected);
    if (value !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR at %0t: %s read %h, expected %h", $time, name, value, expected);
      end
    end
  endtask

  initial begin
    for (int i = 0; i < 64; i++) begin
      wide_known[i] = 1'b0;
      fifo_known[i] = 1'b0;
    end
    for (int i = 0; i < 256; i++) begin
      deep_known[i] = 1'b0;
    end

    repeat (CYCLES) begin
      @(negedge clk);

      // This cycle's freeze, then the data of the last active cycle's reads
      freeze = ($urandom_range(99) < freeze_pct);
      if (!freeze) begin
        if (wide_due) begin
          check("64x256", wide_rdata, wide_expected);
          reads_checked++;
          held_reads += int'(frozen_since_read);
        end
        if (deep_due) begin
          check("256x64", {192'd0, deep_rdata}, {192'd0, deep_expected});
          reads_checked++;
        end
        if (fifo_due) begin
          check("two-port 64x64", {192'd0, fifo_rdata}, {192'd0, fifo_expected});
          reads_checked++;
        end
        wide_due = 1'b0;
        deep_due = 1'b0;
        fifo_due = 1'b0;
        frozen_since_read = 1'b0;
      end else begin
        frozen_since_read = 1'b1;
      end

      // New accesses; those of a frozen cycle must have no effect
      wide_ce    = ($urandom_range(3) != 0);
      wide_addr  = 6'($urandom_range(63));
      wide_we    = !wide_known[wide_addr] || ($urandom_range(1) == 0);
      wide_wdata = random_word();
      deep_ce    = ($urandom_range(3) != 0);
      deep_addr  = 8'($urandom_range(255));
      deep_we    = !deep_known[deep_addr] || ($urandom_range(1) == 0);
      deep_wdata = 64'(random_word());
      fifo_wen   = ($urandom_range(1) == 0);
      fifo_waddr = 6'($urandom_range(63));
      fifo_wdata = 64'(random_word());
      fifo_raddr = 6'($urandom_range(63));
      fifo_ren   = fifo_known[fifo_raddr] && (fifo_raddr != fifo_waddr) && ($urandom_range(3) != 0);

      if (!freeze) begin
        if (wide_ce && wide_we) begin
          wide_mem[wide_addr]   = wide_wdata;
          wide_known[wide_addr] = 1'b1;
        end else if (wide_ce) begin
          wide_expected = wide_mem[wide_addr];
          wide_due      = 1'b1;
        end
        if (deep_ce && deep_we) begin
          deep_mem[deep_addr]   = deep_wdata;
          deep_known[deep_addr] = 1'b1;
        end else if (deep_ce) begin
          deep_expected = deep_mem[deep_addr];
          deep_due      = 1'b1;
        end
        if (fifo_ren) begin
          fifo_expected = fifo_mem[fifo_raddr];
          fifo_due      = 1'b1;
        end
        if (fifo_wen) begin
          fifo_mem[fifo_waddr]   = fifo_wdata;
          fifo_known[fifo_waddr] = 1'b1;
        end
      end
    end

    $display("reads checked: %0d, %0d of them across a freeze", reads_checked, held_reads);
    if (reads_checked < CYCLES / 4 || (freeze_pct > 0 && held_reads < CYCLES / 20)) begin
      errors++;
      $display("ERROR: too few reads checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
