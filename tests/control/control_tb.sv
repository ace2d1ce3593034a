// Unit testbench of the AHB slave and the two clock-domain handshakes
`timescale 1ns/1ps

module control_tb;
  import frf_pkg::*;

  localparam realtime CLK_HALF = 4.76835ns;
  localparam realtime HCLK_HALF = 10ns;
  localparam logic [31:0] ID_VALUE = {24'h465246, 4'(LANES), 4'h0};

  // register offsets
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] AVERAGES = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] PROGRESS = 12'h00C;
  localparam logic [11:0] SEQ_ERRORS = 12'h010;
  localparam logic [11:0] SINGULAR = 12'h014;
  localparam logic [11:0] REJECTED = 12'h018;
  localparam logic [11:0] ID = 12'h01C;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic core_rst_n;

  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = 12'd0;
  logic [1:0] ahb_trans = 2'd0;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'd2;
  logic [31:0] ahb_wdata = 32'd0;
  logic ahb_ready = 1'b1;
  logic ahb_readyout;
  logic [31:0] ahb_rdata;
  logic ahb_resp;

  logic reg_run;
  logic reg_one_ref;
  logic [7:0] reg_avg_m1;
  logic cfg_write;
  logic stop_write;
  logic cfg_busy;
  logic core_not_ready;
  logic copy_running;
  logic copy_in_frame;
  logic copy_solver_busy;
  logic [8:0] copy_frames;
  logic [15:0] copy_avg_done;
  logic [15:0] copy_seq_errors;
  logic [15:0] copy_singular;

  logic cfg_load;
  logic cfg_run;
  logic cfg_one_ref;
  logic [7:0] cfg_avg_m1;
  logic cfg_stop;
  logic cfg_want;
  logic banks_ready;
  logic [31:0] core_count = 32'd0;

  always #(CLK_HALF) clk = !clk;

  // hclk starts with an offset so that no edge of the two clocks coincides at zero
  initial begin
    #3.1ns;
    forever #(HCLK_HALF) hclk = !hclk;
  end

  frf_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .rst_sync_n(core_rst_n)
  );

  frf_ahb u_ahb (
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_rdata(ahb_rdata),
    .ahb_resp(ahb_resp),
    .run(reg_run),
    .one_ref(reg_one_ref),
    .avg_m1(reg_avg_m1),
    .cfg_write(cfg_write),
    .stop_write(stop_write),
    .cfg_busy(cfg_busy),
    .core_not_ready(core_not_ready),
    .st_running(copy_running),
    .st_in_frame(copy_in_frame),
    .st_solver_busy(copy_solver_busy),
    .st_frames(copy_frames),
    .st_avg_done(copy_avg_done),
    .st_seq_errors(copy_seq_errors),
    .st_singular(copy_singular)
  );

  frf_cfg_cdc u_cfg_cdc (
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .run(reg_run),
    .one_ref(reg_one_ref),
    .avg_m1(reg_avg_m1),
    .cfg_write(cfg_write),
    .stop_write(stop_write),
    .cfg_busy(cfg_busy),
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_load(cfg_load),
    .cfg_run(cfg_run),
    .cfg_one_ref(cfg_one_ref),
    .cfg_avg_m1(cfg_avg_m1),
    .cfg_stop(cfg_stop),
    .cfg_want(cfg_want)
  );

  // The status fields are all taken from one counter, so a copy mixed from two
  // snapshots is visible.
  frf_status_cdc u_status_cdc (
    .clk(clk),
    .rst_n(core_rst_n),
    .running(core_count[0]),
    .in_frame(core_count[1]),
    .solver_busy(core_count[2]),
    .frames(core_count[8:0]),
    .avg_done(~core_count[15:0]),
    .seq_errors(core_count[15:0]),
    .singular(core_count[15:0] ^ 16'hA5A5),
    .banks_ready(banks_ready),
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .st_running(copy_running),
    .st_in_frame(copy_in_frame),
    .st_solver_busy(copy_solver_busy),
    .st_frames(copy_frames),
    .st_avg_done(copy_avg_done),
    .st_seq_errors(copy_seq_errors),
    .st_singular(copy_singular),
    .core_not_ready(core_not_ready)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %0t: %s", $realtime, text);
  endtask

  // core stand-in
  logic core_run = 1'b0;
  logic core_one_ref = 1'b0;
  logic [7:0] core_avg_m1 = 8'd0;
  int loads = 0;
  int stops_seen = 0;
  int sweep_count = 0;
  bit legal[bit [9:0]];
  bit stop_owed = 1'b0;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_want <= 1'b1;
      core_run <= 1'b0;
      banks_ready <= 1'b0;
      sweep_count <= 0;
    end else begin
      if (cfg_load) begin
        cfg_want <= 1'b0;
        core_run <= cfg_run;
        core_one_ref <= cfg_one_ref;
        core_avg_m1 <= cfg_avg_m1;
      end
      if (sweep_count < 40) begin
        sweep_count <= sweep_count + 1;
      end
      banks_ready <= sweep_count == 40;
    end
  end

  always @(posedge clk) begin
    core_count <= core_count + 32'd1;
  end

  always @(posedge clk) begin
    if (core_rst_n && cfg_load) begin
      loads++;
      if (cfg_stop) begin
        stops_seen++;
        stop_owed = 1'b0;
      end
      if (!legal.exists({cfg_run, cfg_one_ref, cfg_avg_m1})) begin
        fail($sformatf("core loaded a mixture run=%0d one_ref=%0d avg_m1=%02h", cfg_run, cfg_one_ref, cfg_avg_m1));
      end
    end
  end

  // A core reset stops the core by itself.
  always @(negedge rst_n) begin
    stop_owed = 1'b0;
  end

  // Every register file state is a legal load until the set is cleared.
  always @(posedge hclk) begin
    legal[{reg_run, reg_one_ref, reg_avg_m1}] = 1'b1;
    if (ahb_hresetn && stop_write) begin
      stop_owed = 1'b1;
    end
  end

  // Held data may change only while no request is on its way through the reader's
  // synchronizer, or the reader could take a mixture.
  always @(u_cfg_cdc.held_run or u_cfg_cdc.held_one_ref or u_cfg_cdc.held_avg_m1 or u_cfg_cdc.held_stop) begin
    if (u_cfg_cdc.u_req_sync.stage1 !== 1'b0 || u_cfg_cdc.u_req_sync.stage2 !== 1'b0) begin
      fail("configuration held data changed while the core may sample it");
    end
  end

  always @(u_status_cdc.held_seq_errors or u_status_cdc.held_frames or u_status_cdc.held_singular) begin
    if (u_status_cdc.u_req_sync.stage1 !== 1'b0 || u_status_cdc.u_req_sync.stage2 !== 1'b0) begin
      fail("status held data changed while the hclk side may sample it");
    end
  end

  // four-phase order on both request flops, judged on the acknowledge before the edge
  logic cfg_ack_seen;
  logic status_ack_seen;

  always @(posedge hclk) begin
    cfg_ack_seen = u_cfg_cdc.ack_sync;
  end

  always @(posedge clk) begin
    status_ack_seen = u_status_cdc.ack_sync;
  end

  always @(posedge u_cfg_cdc.req) begin
    if (cfg_ack_seen !== 1'b0) begin
      fail("configuration request raised before the acknowledge fell");
    end
  end

  always @(negedge u_cfg_cdc.req) begin
    if (ahb_hresetn && cfg_ack_seen !== 1'b1) begin
      fail("configuration request dropped without an acknowledge");
    end
  end

  always @(posedge u_status_cdc.req) begin
    if (status_ack_seen !== 1'b0) begin
      fail("status request raised before the acknowledge fell");
    end
  end

  always @(negedge u_status_cdc.req) begin
    if (core_rst_n && status_ack_seen !== 1'b1) begin
      fail("status request dropped without an acknowledge");
    end
  end

  // one load for each arrival of a request
  logic cfg_load_last = 1'b0;

  always @(posedge clk) begin
    cfg_load_last <= cfg_load;
    if (cfg_load && cfg_load_last) begin
      fail("cfg_load longer than one cycle");
    end
  end

  // a ready core has a recent copy
  always @(posedge hclk) begin
    if (ahb_hresetn && core_not_ready === 1'b0 && 16'(core_count[15:0] - copy_seq_errors) > 16'd80) begin
      fail($sformatf("core reported ready with a copy %0d cycles old", 16'(core_count[15:0] - copy_seq_errors)));
    end
  end

  // snapshot spacing
  int last_capture = -1;
  int capture_min = 1000;
  int capture_max = 0;
  int capture_cycle = 0;

  always @(posedge clk) begin
    capture_cycle <= capture_cycle + 1;
    if (!core_rst_n) begin
      last_capture <= -1;
    end else if (u_status_cdc.capture) begin
      if (last_capture >= 0) begin
        if (capture_cycle - last_capture < capture_min) begin
          capture_min <= capture_cycle - last_capture;
        end
        if (capture_cycle - last_capture > capture_max) begin
          capture_max <= capture_cycle - last_capture;
        end
      end
      last_capture <= capture_cycle;
    end
  end

  // AHB master
  localparam int MAX_TRANSFERS = 8;
  logic [MAX_TRANSFERS-1:0] t_write;
  logic [11:0] t_addr[MAX_TRANSFERS];
  logic [2:0] t_size[MAX_TRANSFERS];
  logic [31:0] t_wdata[MAX_TRANSFERS];
  logic [31:0] t_rdata[MAX_TRANSFERS];
  int t_count = 0;

  task automatic queue_write(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size = 3'd2);
    t_write[t_count] = 1'b1;
    t_addr[t_count] = addr;
    t_size[t_count] = size;
    t_wdata[t_count] = data;
    t_count++;
  endtask

  task automatic queue_read(input logic [11:0] addr, input logic [2:0] size = 3'd2);
    t_write[t_count] = 1'b0;
    t_addr[t_count] = addr;
    t_size[t_count] = size;
    t_wdata[t_count] = 32'hDEAD_BEEF;
    t_count++;
  endtask

  // Runs the queued transfers back to back. With from_reset set, ahb_hresetn rises in
  // the cycle of the first address phase, so that phase is sampled by the first edge
  // after the reset.
  task automatic run_queue(input bit from_reset = 1'b0);
    for (int i = 0; i <= t_count; i++) begin
      @(posedge hclk);
      #1ns;
      if (from_reset && i == 0) begin
        ahb_hresetn = 1'b1;
      end
      if (i < t_count) begin
        ahb_sel = 1'b1;
        ahb_trans = 2'b10;
        ahb_addr = t_addr[i];
        ahb_write = t_write[i];
        ahb_size = t_size[i];
      end else begin
        ahb_sel = 1'b0;
        ahb_trans = 2'b00;
        ahb_addr = 12'hFFF;
        ahb_write = 1'b0;
      end
      if (i > 0) begin
        ahb_wdata = t_wdata[i-1];
      end
      #17ns;
      if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) begin
        fail("slave not ready or not OKAY");
      end
      if (i > 0) begin
        t_rdata[i-1] = ahb_rdata;
      end
    end
    t_count = 0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size = 3'd2);
    queue_write(addr, data, size);
    run_queue();
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data, input logic [2:0] size = 3'd2);
    queue_read(addr, size);
    run_queue();
    data = t_rdata[0];
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_reg(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s: read %03h gave %08h, expected %08h", what, addr, value, expected));
    end
  endtask

  // Waits until the handshake is idle and the core holds the register values.
  task automatic settle(input string what);
    int waited = 0;
    while (waited < 2000 && (cfg_busy || cfg_want || !core_rst_n || !ahb_hresetn
           || core_run !== reg_run || core_one_ref !== reg_one_ref || core_avg_m1 !== reg_avg_m1)) begin
      @(posedge hclk);
      waited++;
    end
    if (waited == 2000) begin
      fail($sformatf("%s: configuration transfer hangs (busy %0d want %0d)", what, cfg_busy, cfg_want));
    end
    if (stop_owed) begin
      fail($sformatf("%s: a cleared RUN did not reach the core", what));
      stop_owed = 1'b0;
    end
  endtask

  task automatic forget_states();
    legal.delete();
    legal[{reg_run, reg_one_ref, reg_avg_m1}] = 1'b1;
  endtask

  // held for exactly the given number of clk periods
  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    #(2 * CLK_HALF * cycles);
    rst_n = 1'b1;
  endtask

  // asserted at any time, held for at least the given number of hclk periods and
  // released just after an hclk edge
  task automatic hclk_reset(input int cycles);
    ahb_hresetn = 1'b0;
    #(2 * HCLK_HALF * cycles);
    @(posedge hclk);
    #1ns;
    ahb_hresetn = 1'b1;
  endtask

  logic [31:0] value;
  logic [31:0] progress;
  logic [31:0] earlier;
  int start_loads;
  int start_stops;
  int iterations;
  realtime written;
  realtime latency_min;
  realtime latency_max;

  initial begin
    // reset values, and no effect while ahb_hresetn is low
    #50ns;
    rst_n = 1'b1;
    queue_write(CTRL, 32'h3);
    queue_write(AVERAGES, 32'h77);
    run_queue();
    if (reg_run !== 1'b0 || reg_avg_m1 !== 8'd0) begin
      fail("a write took effect during ahb_hresetn");
    end
    if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) begin
      fail("slave outputs during ahb_hresetn");
    end
    @(posedge hclk);
    #1ns;
    ahb_hresetn = 1'b1;
    forget_states();
    settle("power-up");
    expect_reg(ID, ID_VALUE, "ID");
    expect_reg(CTRL, 32'h0, "CTRL reset");
    expect_reg(AVERAGES, 32'h0, "AVERAGES reset");
    expect_reg(REJECTED, 32'h0, "REJECTED");
    expect_reg(12'h020, 32'h0, "unlisted 020");
    expect_reg(12'hFFC, 32'h0, "unlisted FFC");

    // register access
    write_reg(CTRL, 32'hFFFF_FFFE);
    expect_reg(CTRL, 32'h2, "CTRL bits");
    write_reg(AVERAGES, 32'h1234_56FF);
    expect_reg(AVERAGES, 32'hFF, "AVERAGES bits");
    write_reg(AVERAGES, 32'h11, 3'd0);
    write_reg(AVERAGES, 32'h22, 3'd1);
    expect_reg(AVERAGES, 32'hFF, "narrow write");
    read_reg(AVERAGES, value, 3'd0);
    if (value !== 32'hFF) begin
      fail("narrow read");
    end
    write_reg(ID, 32'h0);
    write_reg(STATUS, 32'h1F);
    write_reg(12'h020, 32'h3);
    write_reg(12'h800, 32'h3);
    expect_reg(ID, ID_VALUE, "ID after write");
    expect_reg(CTRL, 32'h2, "CTRL after stray writes");

    // idle, busy, unselected and stalled address phases write nothing
    @(posedge hclk);
    #1ns;
    ahb_addr = CTRL;
    ahb_write = 1'b1;
    ahb_size = 3'd2;
    ahb_sel = 1'b1;
    ahb_trans = 2'b00;
    @(posedge hclk);
    #1ns;
    ahb_wdata = 32'h1;
    ahb_trans = 2'b01;
    @(posedge hclk);
    #1ns;
    ahb_wdata = 32'h1;
    ahb_trans = 2'b10;
    ahb_sel = 1'b0;
    @(posedge hclk);
    #1ns;
    ahb_wdata = 32'h1;
    ahb_sel = 1'b1;
    ahb_ready = 1'b0;
    @(posedge hclk);
    #1ns;
    ahb_wdata = 32'h1;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_ready = 1'b1;
    expect_reg(CTRL, 32'h2, "CTRL after non-transfers");

    // a read right behind a write sees the new value
    queue_write(AVERAGES, 32'h5A);
    queue_read(AVERAGES);
    queue_write(CTRL, 32'h1);
    queue_read(CTRL);
    queue_read(ID);
    run_queue();
    if (t_rdata[1] !== 32'h5A || t_rdata[3] !== 32'h1 || t_rdata[4] !== ID_VALUE) begin
      fail($sformatf("back-to-back read after write %08h %08h %08h", t_rdata[1], t_rdata[3], t_rdata[4]));
    end
    settle("register access");

    // latency from the end of a write's data phase to cfg_load
    latency_min = 1000ns;
    latency_max = 0ns;
    for (int i = 0; i < 40; i++) begin
      #(0.37ns * i);
      write_reg(AVERAGES, 32'(i));
      written = $realtime + 2ns;
      @(posedge clk iff cfg_load);
      if ($realtime - written < latency_min) begin
        latency_min = $realtime - written;
      end
      if ($realtime - written > latency_max) begin
        latency_max = $realtime - written;
      end
      settle("latency");
    end
    $display("write to cfg_load: %0.1f to %0.1f ns", latency_min, latency_max);

    // changing ONE_REF while running sends no stop
    write_reg(CTRL, 32'h1);
    settle("ONE_REF change setup");
    start_stops = stops_seen;
    write_reg(CTRL, 32'h3);
    write_reg(CTRL, 32'h1);
    settle("ONE_REF change");
    if (stops_seen != start_stops) begin
      fail("a CTRL write that keeps RUN set sent a stop");
    end

    // three writes during one transfer
    forget_states();
    write_reg(AVERAGES, 32'h10);
    write_reg(CTRL, 32'h1);
    settle("three writes setup");
    start_loads = loads;
    start_stops = stops_seen;
    queue_write(CTRL, 32'h3);
    queue_write(AVERAGES, 32'h42);
    queue_write(CTRL, 32'h2);
    queue_write(CTRL, 32'h3);
    run_queue();
    settle("three writes");
    if (stops_seen == start_stops) begin
      fail("three writes: the core did not see the stop");
    end
    if (core_run !== 1'b1 || core_avg_m1 !== 8'h42 || core_one_ref !== 1'b1) begin
      fail("three writes: final configuration");
    end
    $display("three writes: %0d transfers, stop seen", loads - start_loads);

    // write and read in the first cycle after ahb_hresetn
    write_reg(CTRL, 32'h1);
    settle("first cycle setup");
    forget_states();
    start_stops = stops_seen;
    #7.3ns;
    ahb_hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    queue_write(AVERAGES, 32'hC3);
    queue_read(AVERAGES);
    queue_read(ID);
    queue_write(CTRL, 32'h3);
    queue_read(CTRL);
    run_queue(1'b1);
    if (t_rdata[1] !== 32'hC3 || t_rdata[2] !== ID_VALUE || t_rdata[4] !== 32'h3) begin
      fail($sformatf("first cycle after ahb_hresetn: %08h %08h %08h", t_rdata[1], t_rdata[2], t_rdata[4]));
    end
    settle("first cycle after ahb_hresetn");
    if (stops_seen == start_stops) begin
      fail("ahb_hresetn did not stop the core");
    end
    if (core_avg_m1 !== 8'hC3 || core_run !== 1'b1 || core_one_ref !== 1'b1) begin
      fail("first cycle after ahb_hresetn: core configuration");
    end

    // core reset in every cycle of a transfer
    iterations = 0;
    for (realtime delay = 0ns; delay < 320ns; delay += 0.7ns) begin
      forget_states();
      if (iterations % 2 == 0) begin
        write_reg(CTRL, 32'h0);
        write_reg(AVERAGES, 32'hA5);
      end else begin
        write_reg(AVERAGES, 32'h5A);
        write_reg(CTRL, 32'h3);
      end
      settle("core reset setup");
      forget_states();
      if (iterations % 2 == 0) begin
        queue_write(AVERAGES, 32'h5A);
        queue_write(CTRL, 32'h3);
      end else begin
        queue_write(AVERAGES, 32'hA5);
        queue_write(CTRL, 32'h0);
      end
      fork
        run_queue();
        begin
          #(delay);
          core_reset(4);
        end
      join
      settle($sformatf("core reset %0.1f ns after the writes", delay));
      iterations++;
    end
    $display("core reset: %0d start times", iterations);

    // ahb_hresetn in every cycle of a transfer
    iterations = 0;
    for (realtime delay = 0ns; delay < 320ns; delay += 0.7ns) begin
      write_reg(AVERAGES, 32'h5A);
      write_reg(CTRL, 32'h3);
      settle("hclk reset setup");
      forget_states();
      queue_write(AVERAGES, 32'hA5);
      queue_write(CTRL, 32'h0);
      fork
        run_queue();
        begin
          #(delay);
          hclk_reset(2);
        end
      join
      settle($sformatf("hclk reset %0.1f ns after the writes", delay));
      if (delay > 80ns && (reg_run !== 1'b0 || reg_avg_m1 !== 8'd0)) begin
        fail("register file not reset");
      end
      iterations++;
    end
    $display("hclk reset: %0d start times", iterations);

    // both resets, together and staggered
    iterations = 0;
    for (realtime delay = 0ns; delay < 320ns; delay += 1.3ns) begin
      write_reg(AVERAGES, 32'h5A);
      write_reg(CTRL, 32'h3);
      settle("both resets setup");
      forget_states();
      queue_write(AVERAGES, 32'hA5);
      queue_write(CTRL, 32'h2);
      fork
        run_queue();
        begin
          #(delay);
          fork
            hclk_reset(2 + iterations % 3);
            begin
              #(0.9ns * (iterations % 17));
              core_reset(4 + iterations % 5);
            end
          join
        end
      join
      settle($sformatf("both resets %0.1f ns after the writes", delay));
      if (delay > 80ns && (core_run !== 1'b0 || core_avg_m1 !== 8'd0 || core_one_ref !== 1'b0)) begin
        fail($sformatf("both resets %0.1f ns: the core holds %0d %0d %02h", delay, core_run, core_one_ref, core_avg_m1));
      end
      iterations++;
    end
    $display("both resets: %0d start times", iterations);

    // status copy: whole, recent, kept during a core reset
    write_reg(CTRL, 32'h1);
    settle("status setup");
    repeat (20) @(posedge hclk);
    capture_min = 1000;
    capture_max = 0;
    for (int i = 0; i < 40; i++) begin
      read_reg(PROGRESS, progress);
      if (progress[8:0] !== ~progress[24:16]) begin
        fail($sformatf("PROGRESS mixes two snapshots: %08h", progress));
      end
      read_reg(SEQ_ERRORS, value);
      if (16'(core_count[15:0] - value[15:0]) > 16'd60) begin
        fail($sformatf("status copy is %0d cycles old", 16'(core_count[15:0] - value[15:0])));
      end
      read_reg(SINGULAR, value);
      if (value[31:16] !== 16'd0) begin
        fail("SINGULAR upper bits");
      end
      repeat (i % 7) @(posedge hclk);
    end
    read_reg(STATUS, value);
    if (value[4:3] !== 2'b00) begin
      fail($sformatf("STATUS ahead of the core reset %08h", value));
    end

    $display("snapshot spacing %0d to %0d clk cycles", capture_min, capture_max);
    if (capture_min != 16 || capture_max != 16) begin
      fail("snapshot spacing");
    end

    rst_n = 1'b0;
    repeat (4) @(posedge hclk);
    read_reg(SEQ_ERRORS, earlier);
    for (int i = 0; i < 30; i++) begin
      read_reg(STATUS, value);
      if (value[3] !== 1'b1) begin
        fail("CORE_NOT_READY clear during a core reset");
      end
      read_reg(SEQ_ERRORS, value);
      if (value !== earlier) begin
        fail("status copy changed during a core reset");
      end
    end
    write_reg(AVERAGES, 32'h3C);
    write_reg(CTRL, 32'h3);
    repeat (10) @(posedge hclk);
    read_reg(STATUS, value);
    if (value[4] !== 1'b1) begin
      fail("CFG_BUSY clear while the core is in reset");
    end
    rst_n = 1'b1;
    settle("status after core reset");
    if (core_avg_m1 !== 8'h3C || core_one_ref !== 1'b1) begin
      fail("writes during a core reset did not reach the core");
    end
    iterations = 0;
    value = 32'h8;
    while (value[3] && iterations < 10) begin
      read_reg(STATUS, value);
      iterations++;
    end
    if (value[3] !== 1'b0) begin
      fail("CORE_NOT_READY after the core is ready");
    end
    $display("CORE_NOT_READY cleared %0d reads after the core reset", iterations);

    // after ahb_hresetn the copy reads zero and not ready until a snapshot arrives
    ahb_hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    queue_read(STATUS);
    queue_read(SEQ_ERRORS);
    run_queue(1'b1);
    if (t_rdata[0][3] !== 1'b1 || t_rdata[1] !== 32'd0) begin
      fail($sformatf("status right after ahb_hresetn %08h %08h", t_rdata[0], t_rdata[1]));
    end
    repeat (30) @(posedge hclk);
    read_reg(STATUS, value);
    if (value[3] !== 1'b0) begin
      fail("CORE_NOT_READY long after ahb_hresetn");
    end
    settle("status after ahb_hresetn");

    $display("%0d configuration loads, %0d with stop", loads, stops_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
