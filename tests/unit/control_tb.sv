// Register port and crossing testbench

`timescale 1ps/10fs

module control_tb #(
  parameter int  TEX_RESET_PS  = 20000,
  parameter real TEX_PERIOD_PS = 937.0
);

  localparam real TEX_HALF      = TEX_PERIOD_PS / 2.0;
  localparam real CFG_HALF      = 2500.0;
  localparam real CFG_OFFSET    = 1111.11;
  localparam real TEX_RESET_MIN = real'(TEX_RESET_PS);
  localparam real CROSSING_MAX  = TEX_PERIOD_PS;
  localparam real CFG_RESET_MIN = 5000.0;
  localparam int  CLEAR_CYCLES  = 256;
  localparam int  TIMEOUT       = 400;

  logic        tex_clk;
  logic        cfg_clk;
  logic        tex_rst_n;
  logic        cfg_rst_n;
  logic        tex_rst;
  logic        cfg_rst;

  logic        reg_req;
  logic        reg_ack;
  logic        reg_write;
  logic [5:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  logic        req_valid;
  logic        req_ready;
  logic [3:0]  req_index;
  logic        stall;
  logic        accept_enable;
  logic        clear_start;
  logic        clear_busy;
  logic        input_empty;
  logic        front_end_empty;
  logic        cache_empty;
  logic [10:0] pipe;
  int          cache_count;
  int          clear_count;
  logic        hold_cache;

  logic [35:0] desc_base;
  logic [3:0]  desc_log2_size;
  logic [1:0]  desc_format;
  logic        desc_compare_enable;
  logic [2:0]  desc_compare_func;

  logic [45:0] model_table [16];
  logic        check_requests;
  logic        checks_armed;
  logic        master_abort;
  realtime     acknowledge_time;
  realtime     tex_release_time;
  int          errors;
  int          transfers_checked;
  int          captures_checked;
  int          clears_seen;

  // Clocks with edges that never coincide
  initial begin
    tex_clk = 1'b0;
    forever #(TEX_HALF) tex_clk = !tex_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #(CFG_OFFSET);
    forever #(CFG_HALF) cfg_clk = !cfg_clk;
  end

  // Design under test
  cg_reset_sync u_tex_reset_sync (
    .clk     (tex_clk),
    .reset_n (tex_rst_n),
    .rst     (tex_rst)
  );

  cg_reset_sync u_cfg_reset_sync (
    .clk     (cfg_clk),
    .reset_n (cfg_rst_n),
    .rst     (cfg_rst)
  );

  cg_control u_control (
    .tex_clk             (tex_clk),
    .tex_rst             (tex_rst),
    .cfg_clk             (cfg_clk),
    .cfg_rst             (cfg_rst),
    .scan_en             (1'b0),
    .reg_req             (reg_req),
    .reg_ack             (reg_ack),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .req_ready           (req_ready),
    .input_empty         (input_empty),
    .front_end_empty     (front_end_empty),
    .cache_empty         (cache_empty),
    .clear_busy          (clear_busy),
    .accept_enable       (accept_enable),
    .clear_start         (clear_start),
    .desc_index          (req_index),
    .desc_base           (desc_base),
    .desc_log2_size      (desc_log2_size),
    .desc_format         (desc_format),
    .desc_compare_enable (desc_compare_enable),
    .desc_compare_func   (desc_compare_func)
  );

  // Model the front end and cache around the control unit
  assign input_empty     = !pipe[0];
  assign front_end_empty = pipe == '0;
  assign cache_empty     = cache_count == 0;

  always_ff @(posedge tex_clk) begin
    if (tex_rst) begin
      req_ready   <= 1'b0;
      pipe        <= '0;
      cache_count <= 0;
      clear_busy  <= 1'b1;
      clear_count <= CLEAR_CYCLES;
    end else begin
      req_ready <= accept_enable && !stall;
      pipe      <= {pipe[9:0], req_valid && req_ready};

      if (pipe[10]) begin
        cache_count <= cache_count + 1;
      end else if (cache_count > 0 && !hold_cache) begin
        cache_count <= cache_count - 1;
      end

      if (clear_start) begin
        clear_busy  <= 1'b1;
        clear_count <= CLEAR_CYCLES;
      end else if (clear_count > 0) begin
        clear_count <= clear_count - 1;
      end else begin
        clear_busy <= 1'b0;
      end
    end
  end

  // Offer requests and hold each until it transfers
  always_ff @(posedge tex_clk) begin
    stall <= $urandom_range(7) == 0;
    if (!req_valid || req_ready) begin
      req_valid <= $urandom_range(3) != 0;
      req_index <= 4'($urandom_range(3));
    end
  end

  // Expected read port fields of a raw descriptor
  function automatic logic [45:0] expected_fields(input logic [45:0] raw);
    logic [3:0] size;
    logic [1:0] format;
    size   = raw[39:36];
    format = raw[41:40];
    if (size == 4'd0) begin
      size = 4'd1;
    end else if (size == 4'd15) begin
      size = 4'd14;
    end
    if (format == 2'd3) begin
      format = 2'd2;
    end
    return {raw[45:42], format, size, raw[35:0]};
  endfunction

  // Check each request against the descriptor in force at its transfer
  always @(posedge tex_clk) begin
    if (check_requests && req_valid && req_ready) begin
      transfers_checked++;
      if ({desc_compare_func, desc_compare_enable, desc_format, desc_log2_size, desc_base}
          != expected_fields(model_table[req_index])) begin
        errors++;
        $error("request on descriptor %0d read %h, expected %h", req_index,
               {desc_compare_func, desc_compare_enable, desc_format, desc_log2_size, desc_base},
               expected_fields(model_table[req_index]));
      end
    end
  end

  // Check the tex side rules
  logic previous_clear_busy;
  logic tex_reset_seen;

  always @(posedge tex_clk) begin
    previous_clear_busy <= clear_busy;
    tex_reset_seen      <= !tex_rst_n;

    // Check once both domains have been reset
    if (checks_armed) begin
      if (u_control.table_write && (req_ready || !input_empty || accept_enable)) begin
        errors++;
        $error("descriptor written while the input can still take a request");
      end
      if (clear_start && (!front_end_empty || !cache_empty || req_ready || clear_busy)) begin
        errors++;
        $error("clear started with requests in flight");
      end
      if (accept_enable && previous_clear_busy) begin
        errors++;
        $error("accept enabled during a cache clear");
      end
      if (tex_reset_seen && (accept_enable || req_ready)) begin
        errors++;
        $error("request port open during tex reset");
      end
      if (!tex_rst && $isunknown({accept_enable, clear_start, u_control.busy, u_control.acknowledge})) begin
        errors++;
        $error("unknown tex control output after reset");
      end
    end
  end

  // Check the register port rules
  logic previous_reg_ack;
  logic previous_reg_req;
  logic [31:0] previous_reg_rdata;
  logic cfg_reset_seen;
  logic busy_forced;

  always @(posedge cfg_clk) begin
    previous_reg_ack   <= reg_ack;
    previous_reg_req   <= reg_req;
    previous_reg_rdata <= reg_rdata;
    cfg_reset_seen     <= !cfg_rst_n;

    // Check once both domains have been reset
    if (checks_armed) begin
      if (reg_ack && !previous_reg_ack && !previous_reg_req) begin
        errors++;
        $error("reg_ack rose without reg_req");
      end
      if (reg_ack && previous_reg_ack && !reg_write && (reg_rdata !== previous_reg_rdata)) begin
        errors++;
        $error("reg_rdata changed while reg_ack was high");
      end
      if (u_control.u_reg_port.forward && !busy_forced
          && u_control.busy && (u_control.u_reg_target.state != 0)) begin
        errors++;
        $error("request forwarded while the tex side holds the last one (state %0d)",
               u_control.u_reg_target.state);
      end
      if (cfg_reset_seen && reg_ack) begin
        errors++;
        $error("reg_ack high during cfg reset");
      end
      if (!cfg_rst && $isunknown({reg_ack, u_control.request})) begin
        errors++;
        $error("unknown cfg control output after reset");
      end
    end
  end

  // Note when each acknowledge rises
  always @(posedge reg_ack) begin
    acknowledge_time = $realtime;
  end

  // Check that every word crossing between the clocks is stable when it is captured
  realtime held_change_time;
  realtime read_data_change_time;

  always @(u_control.held_write or u_control.held_addr or u_control.held_wdata) begin
    held_change_time = $realtime;
  end

  always @(u_control.read_data) begin
    read_data_change_time = $realtime;
  end

  always @(posedge tex_clk) begin
    if (checks_armed && u_control.u_reg_target.capture) begin
      captures_checked++;
    end
    if (checks_armed && clear_start) begin
      clears_seen++;
    end
    if (checks_armed && u_control.u_reg_target.capture
        && ($realtime - held_change_time < CROSSING_MAX)) begin
      errors++;
      $error("tex side captured held words that changed %0t before", $realtime - held_change_time);
    end
  end

  always @(posedge cfg_clk) begin
    if (checks_armed && u_control.u_reg_port.complete && !u_control.held_write
        && ($realtime - read_data_change_time < CROSSING_MAX)) begin
      errors++;
      $error("cfg side captured read data that changed %0t before", $realtime - read_data_change_time);
    end
  end

  // Run one register transfer as the master
  task automatic access(input logic write, input logic [5:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit completed);
    int cycles;
    completed = 1'b0;
    rdata     = 'x;
    @(posedge cfg_clk);
    #1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    cycles    = 0;
    while (!reg_ack && !master_abort) begin
      @(posedge cfg_clk);
      #1;
      cycles++;
      if (cycles == TIMEOUT) begin
        errors++;
        $error("no acknowledge for address %0d", addr);
        master_abort = 1'b1;
      end
    end
    if (!master_abort) begin
      rdata     = reg_rdata;
      completed = 1'b1;
    end
    reg_req = 1'b0;
    cycles  = 0;
    while (reg_ack && !master_abort) begin
      @(posedge cfg_clk);
      #1;
      cycles++;
      if (cycles == TIMEOUT) begin
        errors++;
        $error("reg_ack stuck for address %0d", addr);
        break;
      end
    end
  endtask

  task automatic write_register(input logic [5:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    bit completed;
    access(1'b1, addr, wdata, unused, completed);
    if (!completed) begin
      errors++;
      $error("write to %0d not completed", addr);
    end
  endtask

  task automatic read_register(input logic [5:0] addr, output logic [31:0] rdata);
    bit completed;
    access(1'b0, addr, 32'h0, rdata, completed);
    if (!completed) begin
      errors++;
      $error("read of %0d not completed", addr);
    end
  endtask

  // Write a whole descriptor and track it from the acknowledge on
  task automatic write_descriptor(input int n, input logic [45:0] raw);
    write_register(6'(2 * n), {raw[27:0], 4'b0000});
    fork
      write_register(6'(2 * n + 1), {14'b0, raw[45:36], raw[35:28]});
      begin
        @(posedge reg_ack);
        model_table[n] = raw;
      end
    join
  endtask

  // Read a descriptor back as raw fields
  task automatic read_descriptor(input int n, output logic [45:0] raw);
    logic [31:0] base_word;
    logic [31:0] format_word;
    read_register(6'(2 * n), base_word);
    read_register(6'(2 * n + 1), format_word);
    raw = {format_word[17:8], format_word[7:0], base_word[31:4]};
    if (base_word[3:0] != 4'b0 || format_word[31:18] != 14'b0) begin
      errors++;
      $error("descriptor %0d reads nonzero reserved bits", n);
    end
  endtask

  function automatic logic [45:0] random_descriptor();
    return 46'({$urandom(), $urandom()});
  endfunction

  // Check a descriptor against the values it may hold
  task automatic expect_descriptor(input int n, input logic [45:0] first, input logic [45:0] second);
    logic [45:0] raw;
    read_descriptor(n, raw);
    if (raw != first && raw != second) begin
      errors++;
      $error("descriptor %0d holds %h, expected %h or %h", n, raw, first, second);
    end
    model_table[n] = raw;
  endtask

  // Operation under a reset: 0 descriptor write, 1 descriptor read, 2 invalidation
  task automatic start_operation(input int kind, input int n, input logic [45:0] raw,
                                 output logic [31:0] rdata, output bit completed);
    case (kind)
      0: access(1'b1, 6'(2 * n + 1), {14'b0, raw[45:36], raw[35:28]}, rdata, completed);
      1: access(1'b0, 6'(2 * n + 1), 32'h0, rdata, completed);
      default: access(1'b1, 6'd32, 32'h1, rdata, completed);
    endcase
  endtask

  // Measure a transfer without a reset
  task automatic measure(input int kind, output int tex_cycles);
    bit completed;
    time start;
    time acknowledged;
    logic [31:0] unused;
    if (kind == 0) begin
      write_register(6'd0, 32'h0);
      model_table[0] = '0;
    end
    start = $time;
    fork
      case (kind)
        0: access(1'b1, 6'd1, 32'h0, unused, completed);
        1: access(1'b0, 6'd1, 32'h0, unused, completed);
        default: access(1'b1, 6'd32, 32'h1, unused, completed);
      endcase
      begin
        @(posedge reg_ack);
        acknowledged = $time;
      end
    join
    tex_cycles = int'($floor(($time - start) / TEX_PERIOD_PS)) + 2;
    $display("measure: kind %0d, reg_ack after %0d cfg_clk edges", kind,
             int'((acknowledged - start) / 5000.0 + 0.5));
  endtask

  // Wait for the tex side to settle after a reset
  task automatic settle();
    while (clear_busy || tex_rst) begin
      @(posedge tex_clk);
    end
    repeat (4) @(posedge cfg_clk);
  endtask

  // Pulse the resets
  task automatic pulse_resets(input bit tex, input bit cfg);
    fork
      begin
        if (cfg) begin
          cfg_rst_n    = 1'b0;
          master_abort = 1'b1;
          #(CFG_RESET_MIN);
          cfg_rst_n = 1'b1;
        end
      end
      begin
        if (tex) begin
          tex_rst_n = 1'b0;
          for (int m = 0; m < 16; m++) begin
            model_table[m] = '0;
          end
          #(TEX_RESET_MIN);
          tex_rst_n        = 1'b1;
          tex_release_time = $realtime;
        end
      end
    join
  endtask

  // Sweep a reset over every tex cycle of one kind of transfer
  task automatic sweep(input int kind, input bit tex, input bit cfg);
    int length;
    int n;
    int other;
    bit completed;
    logic [45:0] old_value;
    logic [45:0] new_value;
    logic [45:0] fresh;
    logic [31:0] rdata;
    logic [31:0] expected_word;
    bit          served_after_reset;

    measure(kind, length);
    $display("sweep: kind %0d, tex reset %0d, cfg reset %0d, %0d tex cycles", kind, tex, cfg, length);

    for (int k = 0; k <= length; k++) begin
      n          = k % 4;
      other      = 4 + (k % 4);
      old_value  = model_table[n];
      new_value  = random_descriptor();
      hold_cache = (kind == 2);
      if (kind == 0) begin
        write_register(6'(2 * n), {new_value[27:0], 4'b0000});
      end
      if (kind == 1) begin
        write_descriptor(n, random_descriptor());
        old_value = model_table[n];
      end

      fork
        start_operation(kind, n, new_value, rdata, completed);
        begin
          wait (reg_req);
          repeat (k) @(posedge tex_clk);
          #(k % 3 * 100);
          hold_cache = 1'b0;
          pulse_resets(tex, cfg);
        end
      join
      master_abort = 1'b0;
      served_after_reset = completed && tex && (acknowledge_time > tex_release_time);

      // Access in the first cycle after the reset ends
      fresh = random_descriptor();
      write_descriptor(other, fresh);
      expect_descriptor(other, fresh, fresh);

      if (!cfg && !completed) begin
        errors++;
        $error("transfer %0d not acknowledged across a tex reset", k);
      end

      // A read acknowledged after the tex reset ends was served after it
      if (kind == 1 && completed) begin
        expected_word = served_after_reset ? 32'h0 : {14'b0, old_value[45:36], old_value[35:28]};
        if (rdata != expected_word) begin
          errors++;
          $error("read cut by a reset returned %h, expected %h", rdata, expected_word);
        end
      end

      // The cut or reset descriptor holds one of the allowed values
      if (kind == 0 && tex) begin
        expect_descriptor(n, served_after_reset ? new_value : 46'h0, new_value);
      end else if (kind == 0) begin
        expect_descriptor(n, old_value, new_value);
      end else begin
        expect_descriptor(n, tex ? 46'h0 : old_value, tex ? 46'h0 : old_value);
      end
      settle();
    end
  endtask

  initial begin
    logic [31:0] rdata;
    logic [45:0] raw;

    errors            = 0;
    transfers_checked = 0;
    captures_checked  = 0;
    clears_seen       = 0;
    check_requests    = 1'b0;
    busy_forced       = 1'b0;
    master_abort      = 1'b0;
    hold_cache        = 1'b0;
    req_valid         = 1'b0;
    req_index         = 4'd0;
    reg_req           = 1'b0;
    reg_write         = 1'b0;
    reg_addr          = '0;
    reg_wdata         = '0;
    for (int m = 0; m < 16; m++) begin
      model_table[m] = '0;
    end

    // Reset both domains together from the start state
    $display("control_tb: tex_clk period %0.1f ps, tex reset %0d ps", TEX_PERIOD_PS, TEX_RESET_PS);
    $display("phase: both resets at their minimum length");
    checks_armed = 1'b0;
    tex_rst_n    = 1'b1;
    cfg_rst_n    = 1'b1;
    #(3000 + $urandom_range(5000));
    tex_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(2 * CFG_HALF);
    checks_armed = 1'b1;
    #(TEX_RESET_MIN - 2 * CFG_HALF);
    tex_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Access in the first cfg cycle new_value reset
    read_register(6'd33, rdata);
    if (rdata[31:1] != 0) begin
      errors++;
      $error("STATUS reads %h", rdata);
    end
    settle();

    // Write and read back every descriptor under traffic
    $display("phase: descriptor writes under traffic");
    check_requests = 1'b1;
    for (int m = 0; m < 16; m++) begin
      write_descriptor(m, random_descriptor());
    end
    write_descriptor(0, {10'h000, 36'h0});
    write_descriptor(1, {10'h03F, 36'hF_FFFF_FFFF});
    write_descriptor(2, {10'h3C0, 36'h8_0000_0001});
    for (int m = 0; m < 16; m++) begin
      read_descriptor(m, raw);
      if (raw != model_table[m]) begin
        errors++;
        $error("descriptor %0d reads %h, written %h", m, raw, model_table[m]);
      end
    end
    for (int r = 0; r < 20; r++) begin
      write_descriptor($urandom_range(3), random_descriptor());
    end

    // Read the unmapped and write-only words
    read_register(6'd32, rdata);
    if (rdata != 0) begin
      errors++;
      $error("CONTROL reads %h", rdata);
    end
    read_register(6'd47, rdata);
    write_register(6'd47, 32'hFFFF_FFFF);
    if (rdata != 0) begin
      errors++;
      $error("unmapped word reads %h", rdata);
    end

    // Invalidate under traffic
    $display("phase: invalidation under traffic");
    write_register(6'd32, 32'h1);
    write_register(6'd32, 32'h0);
    check_requests = 1'b0;
    $display("checked %0d request transfers against the descriptor rule", transfers_checked);

    // Resets in every cycle of a transfer
    for (int kind = 0; kind < 3; kind++) begin
      sweep(kind, 1'b0, 1'b1);
      sweep(kind, 1'b1, 1'b0);
      sweep(kind, 1'b1, 1'b1);
    end

    // Start a read in each cfg_clk cycle of a tex reset
    $display("phase: reads started during a tex reset");
    write_descriptor(0, random_descriptor());
    for (int j = 0; j < 5; j++) begin
      fork
        pulse_resets(1'b1, 1'b0);
        begin
          repeat (j) @(posedge cfg_clk);
          read_register(6'd1, rdata);
        end
      join
      if (rdata != 0) begin
        errors++;
        $error("read started %0d cycles into a tex reset returned %h", j, rdata);
      end
      settle();
      write_descriptor(0, random_descriptor());
    end

    // Cut a write forwarded during a tex reset with a cfg reset near the tex release
    $display("phase: cfg reset around the end of a tex reset");
    for (int j = 0; j < 48; j++) begin
      logic [45:0] written;
      logic [45:0] fresh;
      bit completed;
      written = random_descriptor();
      write_register(6'd6, {written[27:0], 4'b0000});
      fork
        pulse_resets(1'b1, 1'b0);
        begin
          @(posedge cfg_clk);
          access(1'b1, 6'd7, {14'b0, written[45:36], written[35:28]}, rdata, completed);
        end
        begin
          #(TEX_RESET_MIN - 5000.0 + 200.0 * j);
          pulse_resets(1'b0, 1'b1);
        end
      join
      master_abort = 1'b0;
      fresh = random_descriptor();
      write_descriptor(5, fresh);
      expect_descriptor(5, fresh, fresh);
      expect_descriptor(3, 46'h0, written);
      settle();
    end

    // Block the busy level so that only the stay-high rule guards the next transfer
    $display("phase: cfg reset in an invalidation with the busy level forced low");
    busy_forced = 1'b1;
    force u_control.u_reg_port.busy_sync = 1'b0;
    sweep(2, 1'b0, 1'b1);
    release u_control.u_reg_port.busy_sync;
    busy_forced = 1'b0;

    // Fail a run in which the checks found nothing to check
    $display("checked %0d captures, saw %0d cache clears", captures_checked, clears_seen);
    if (transfers_checked < 1000 || captures_checked < 1000 || clears_seen < 100) begin
      errors++;
      $error("too little was checked");
    end

    if (errors == 0) begin
      $display("PASS control_tb");
    end else begin
      $error("FAIL control_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
