// ============================================================================
// xcheck_tb.sv : control outputs known after reset from an unknown start
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_NS        = 1.176;
  localparam real RING_NS       = 5.0;
  localparam real RING_PHASE_NS = 0.371;
  localparam int  RESET_EDGES   = 4;
  localparam int  LIMIT         = 4;
  localparam int  ACK_DELAY     = 3;
  localparam int  DONE_CYCLES   = 5000;
  localparam int  REPORTED      = 10;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  // Data inputs are unknown whenever their valid is low, and every register
  // starts unknown.
  logic         clk           = 1'b0;
  logic         ring_clk      = 1'b0;
  logic         rst_n         = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic [7:0]   notice_valid  = '0;
  logic [7:0]   notice_line   [8] = '{default: 'x};
  logic [127:0] notice_bytes  [8] = '{default: 'x};
  logic         wb_ready      = 1'b0;
  logic         ack_valid     = 1'b0;
  logic         release_req   = 1'b0;
  logic         xbar_in_valid = 1'b0;
  logic [575:0] xbar_in_data  = 'x;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data  = 'x;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = 'x;

  wire          wb_valid;
  wire  [2:0]   wb_bank;
  wire  [7:0]   wb_line;
  wire  [127:0] wb_mask;
  wire          release_done;
  wire          xbar_out_valid;
  wire  [575:0] xbar_out_data;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;
  wire  [15:0]  scan_out;

  conilon_dbt dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .notice0_valid       (notice_valid[0]),
    .notice0_line        (notice_line[0]),
    .notice0_byte_enable (notice_bytes[0]),
    .notice1_valid       (notice_valid[1]),
    .notice1_line        (notice_line[1]),
    .notice1_byte_enable (notice_bytes[1]),
    .notice2_valid       (notice_valid[2]),
    .notice2_line        (notice_line[2]),
    .notice2_byte_enable (notice_bytes[2]),
    .notice3_valid       (notice_valid[3]),
    .notice3_line        (notice_line[3]),
    .notice3_byte_enable (notice_bytes[3]),
    .notice4_valid       (notice_valid[4]),
    .notice4_line        (notice_line[4]),
    .notice4_byte_enable (notice_bytes[4]),
    .notice5_valid       (notice_valid[5]),
    .notice5_line        (notice_line[5]),
    .notice5_byte_enable (notice_bytes[5]),
    .notice6_valid       (notice_valid[6]),
    .notice6_line        (notice_line[6]),
    .notice6_byte_enable (notice_bytes[6]),
    .notice7_valid       (notice_valid[7]),
    .notice7_line        (notice_line[7]),
    .notice7_byte_enable (notice_bytes[7]),
    .wb_valid            (wb_valid),
    .wb_bank             (wb_bank),
    .wb_line             (wb_line),
    .wb_mask             (wb_mask),
    .wb_ready            (wb_ready),
    .ack_valid           (ack_valid),
    .release_req         (release_req),
    .release_done        (release_done),
    .xbar_in_valid       (xbar_in_valid),
    .xbar_in_data        (xbar_in_data),
    .xbar_out_valid      (xbar_out_valid),
    .xbar_out_data       (xbar_out_data),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // The ring clock is offset so that no ring edge meets a core edge
  always #(CLK_NS / 2) clk = !clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_NS / 2) ring_clk = !ring_clk;
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Each reset is released at the first falling edge of its own clock after
  // it has been sampled low by four edges of both clocks.
  int core_low_clk;
  int core_low_ring;
  int ring_low_clk;
  int ring_low_ring;

  always @(posedge clk) begin
    if (!rst_n) core_low_clk++;
    if (!ring_rst_n) ring_low_clk++;
  end

  always @(posedge ring_clk) begin
    if (!rst_n) core_low_ring++;
    if (!ring_rst_n) ring_low_ring++;
  end

  always @(negedge clk)
    if (!rst_n && core_low_clk >= RESET_EDGES && core_low_ring >= RESET_EDGES) rst_n <= 1'b1;

  always @(negedge ring_clk)
    if (!ring_rst_n && ring_low_clk >= RESET_EDGES && ring_low_ring >= RESET_EDGES) ring_rst_n <= 1'b1;

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------

  // Outputs are held low from the second edge that samples a reset low, so
  // they are checked from there on, at every falling edge.
  int errors;
  int core_checked;
  int ring_checked;

  function automatic void report(string message);
    errors++;
    if (errors <= REPORTED) $error("xcheck: %s", message);
  endfunction

  always @(negedge clk) begin
    if (core_low_clk >= 2) begin
      core_checked++;
      if ($isunknown({wb_valid, release_done, xbar_out_valid})) begin
        report($sformatf("core cycle %0d: wb_valid %b, release_done %b, xbar_out_valid %b",
                         core_checked, wb_valid, release_done, xbar_out_valid));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_low_ring >= 2) begin
      ring_checked++;
      if ($isunknown(ring_out_valid)) begin
        report($sformatf("ring cycle %0d: ring_out_valid %b", ring_checked, ring_out_valid));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Activity
  // ---------------------------------------------------------------------------

  int accepted;
  int acknowledged;
  int dones;
  int xbar_words;
  int ring_words;
  int ack_due [$];
  int cycle;

  always @(posedge clk) begin
    cycle++;
    if (wb_valid === 1'b1 && wb_ready === 1'b1) begin
      accepted++;
      ack_due.push_back(cycle + ACK_DELAY);
    end
    if (release_done === 1'b1) dones++;
    if (xbar_out_valid === 1'b1) xbar_words++;
  end

  always @(posedge ring_clk)
    if (ring_out_valid === 1'b1) ring_words++;

  // Memory side: one acknowledgment a cycle, ACK_DELAY cycles after acceptance
  always @(negedge clk) begin
    ack_valid <= 1'b0;
    if (ack_due.size() != 0 && ack_due[0] <= cycle) begin
      void'(ack_due.pop_front());
      ack_valid <= 1'b1;
      acknowledged++;
    end
  end

  // ---------------------------------------------------------------------------
  // Core stimulus
  // ---------------------------------------------------------------------------

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic notices(int cycles);
    for (int step = 0; step < cycles; step++) begin
      @(negedge clk);
      wb_ready <= $urandom_range(3) != 0;
      for (int bank = 0; bank < 8; bank++) begin
        if ((step + bank) % 2 == 0) begin
          notice_valid[bank] <= 1'b1;
          notice_line[bank]  <= 8'($urandom_range(255));
          notice_bytes[bank] <= {$urandom, $urandom, $urandom, $urandom};
        end
        else begin
          notice_valid[bank] <= 1'b0;
          notice_line[bank]  <= 'x;
          notice_bytes[bank] <= 'x;
        end
      end
      xbar_in_valid <= step % 3 == 0;
      xbar_in_data  <= step % 3 == 0 ? {18{$urandom}} : 'x;
    end
    @(negedge clk);
    notice_valid  <= '0;
    notice_line   <= '{default: 'x};
    notice_bytes  <= '{default: 'x};
    xbar_in_valid <= 1'b0;
    xbar_in_data  <= 'x;
  endtask

  task automatic release_and_wait();
    int first_done;
    first_done = dones;
    @(negedge clk);
    release_req <= 1'b1;
    @(negedge clk);
    release_req <= 1'b0;
    for (int step = 0; step < DONE_CYCLES && dones == first_done; step++) begin
      @(negedge clk);
      wb_ready <= $urandom_range(3) != 0;
    end
    if (dones == first_done) report($sformatf("no release_done within %0d cycles", DONE_CYCLES));
  endtask

  bit core_finished;

  initial begin
    wait (rst_n);
    idle(40);
    @(negedge clk);
    wb_ready <= 1'b1;
    idle(60);
    notices(24);
    release_and_wait();
    idle(20);
    notices(12);
    release_and_wait();
    idle(40);
    core_finished = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Ring stimulus
  // ---------------------------------------------------------------------------

  task automatic frame(logic [15:0] header, logic [15:0] low, logic [15:0] high);
    logic [15:0] words [3];
    words = '{header, low, high};
    foreach (words[index]) begin
      @(negedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data  <= words[index];
    end
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data  <= 'x;
    repeat (2) @(negedge ring_clk);
  endtask

  // Headers: write of control, reads of status and releases, and a frame
  // that passes on with two hops left
  initial begin
    wait (ring_rst_n);
    repeat (3) @(negedge ring_clk);
    frame(16'h4000, 16'(LIMIT), 16'h0000);
    frame(16'h0800, 16'h0000, 16'h0000);
    frame(16'h0002, 16'h1234, 16'h5678);
    while (!core_finished) frame(16'h1000, 16'h0000, 16'h0000);
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  initial begin
    wait (core_finished);
    repeat (4) @(negedge ring_clk);
    $display("Checked %0d core and %0d ring cycles", core_checked, ring_checked);
    $display("Writebacks %0d, acknowledgments %0d, release dones %0d, bus words %0d, ring words %0d",
             accepted, acknowledged, dones, xbar_words, ring_words);
    if (dones != 2 || accepted == 0 || xbar_words == 0 || ring_words == 0) begin
      report("the stimulus did not reach every output");
    end
    if (errors != 0) $error("xcheck: %0d failures", errors);
    else $display("xcheck: passed");
    $finish;
  end

endmodule
