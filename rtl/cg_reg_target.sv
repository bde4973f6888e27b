// Register port, tex_clk side

module cg_reg_target (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        request,
  input  logic        held_write,
  input  logic [5:0]  held_addr,
  input  logic [31:0] held_wdata,
  output logic        acknowledge,
  output logic        busy,
  output logic [31:0] read_data,

  input  logic        req_ready,
  input  logic        input_empty,
  input  logic        front_end_empty,
  input  logic        cache_empty,
  input  logic        clear_busy,
  output logic        accept_enable,
  output logic        clear_start,

  output logic        table_write,
  output logic [3:0]  table_index,
  output logic [35:0] table_write_base,
  output logic [9:0]  table_write_settings,
  input  logic [35:0] table_read_base,
  input  logic [9:0]  table_read_settings
);

  typedef enum logic [2:0] {
    RECOVER,
    IDLE,
    EXECUTE,
    COMMIT,
    DRAIN,
    CLEAR_RISE,
    CLEAR_FALL,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        dropped;
  logic        accept_hold;
  logic        capture;
  logic        captured_write;
  logic [5:0]  captured_addr;
  logic [31:0] captured_wdata;
  logic [27:0] staging;
  logic        descriptor_access;
  logic        control_access;
  logic        status_access;
  logic        stage_base;
  logic        start_commit;
  logic        start_invalidate;
  logic        input_drained;
  logic        cache_drained;
  logic        done;
  logic        stays_high;
  logic        load_read_data;
  logic [31:0] read_word;
  logic        capture_clk;
  logic        staging_clk;
  logic        read_data_clk;

  // Synchronize the cfg_clk request
  cg_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Capture the held words once the request is seen
  // The capture registers have no reset and hold through a tex reset, like the held words.
  assign capture = ((state == IDLE) || (state == RECOVER)) && request_sync && !rst;

  cg_clock_gate u_capture_gate (
    .clk          (clk),
    .enable       (capture),
    .scan_en      (scan_en),
    .reset_active (1'b0),
    .gated_clk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_write <= held_write;
    captured_addr  <= held_addr;
    captured_wdata <= held_wdata;
  end

  // Decode the captured access
  assign descriptor_access = !captured_addr[5];
  assign control_access    = captured_addr == 6'd32;
  assign status_access     = captured_addr == 6'd33;

  assign stage_base       = (state == EXECUTE) && captured_write && descriptor_access && !captured_addr[0];
  assign start_commit     = (state == EXECUTE) && captured_write && descriptor_access && captured_addr[0];
  assign start_invalidate = (state == EXECUTE) && captured_write && control_access && captured_wdata[0];
  assign load_read_data   = (state == EXECUTE) && !captured_write;

  // Wait for the front end to take nothing more
  // req_ready is watched as well as accept_enable because it falls one edge after accept_enable.
  assign input_drained = !accept_enable && !req_ready && input_empty;
  assign cache_drained = !accept_enable && !req_ready && front_end_empty && cache_empty && !clear_busy;

  assign table_write = (state == COMMIT) && input_drained;

  assign done = ((state == EXECUTE) && !start_commit && !start_invalidate)
             || table_write
             || ((state == CLEAR_FALL) && !clear_busy);

  // Acknowledge only a request that stayed high since its capture
  assign stays_high = request_sync && !dropped;

  // Sequence each access
  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= RECOVER;
      acknowledge <= 1'b0;
      busy        <= 1'b1;
      dropped     <= 1'b0;
      accept_hold <= 1'b0;
      clear_start <= 1'b0;
    end else begin
      clear_start <= 1'b0;

      if (!request_sync) begin
        dropped <= 1'b1;
      end

      case (state)
        RECOVER: begin
          // Serve a request still high after a tex reset, again if it was served before it.
          // The minimum reset length lets busy reach the cfg side first, which freezes the held words.
          if (capture) begin
            state   <= EXECUTE;
            dropped <= 1'b0;
          end else begin
            state <= IDLE;
            busy  <= 1'b0;
          end
        end

        IDLE: begin
          if (capture) begin
            state   <= EXECUTE;
            busy    <= 1'b1;
            dropped <= 1'b0;
          end
        end

        EXECUTE: begin
          if (start_commit) begin
            state       <= COMMIT;
            accept_hold <= 1'b1;
          end else if (start_invalidate) begin
            state       <= DRAIN;
            accept_hold <= 1'b1;
          end
        end

        DRAIN: begin
          if (cache_drained) begin
            state       <= CLEAR_RISE;
            clear_start <= 1'b1;
          end
        end

        CLEAR_RISE: begin
          if (clear_busy) begin
            state <= CLEAR_FALL;
          end
        end

        ACKNOWLEDGE: begin
          if (!request_sync) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
            busy        <= 1'b0;
            accept_hold <= 1'b0;
          end
        end

        default: begin
        end
      endcase

      // Finish the operation
      if (done) begin
        if (stays_high) begin
          state       <= ACKNOWLEDGE;
          acknowledge <= 1'b1;
        end else begin
          state       <= IDLE;
          busy        <= 1'b0;
          accept_hold <= 1'b0;
        end
      end
    end
  end

  // Keep requests out from a commit or invalidation until reg_ack has risen
  always_ff @(posedge clk) begin
    if (rst) begin
      accept_enable <= 1'b0;
    end else begin
      accept_enable <= !accept_hold && !start_commit && !start_invalidate && !clear_busy;
    end
  end

  // Stage the low base word
  // The staging register keeps its value through a tex reset, so a commit served again after the reset is whole.
  cg_clock_gate u_staging_gate (
    .clk          (clk),
    .enable       (stage_base),
    .scan_en      (scan_en),
    .reset_active (1'b0),
    .gated_clk    (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= captured_wdata[31:4];
  end

  // Commit the staged base with the format word
  assign table_index          = captured_addr[4:1];
  assign table_write_base     = {captured_wdata[7:0], staging};
  assign table_write_settings = captured_wdata[17:8];

  // Format the read word
  always_comb begin
    read_word = '0;
    if (descriptor_access && !captured_addr[0]) begin
      read_word = {table_read_base[27:0], 4'b0000};
    end else if (descriptor_access) begin
      read_word = {14'b0, table_read_settings, table_read_base[35:28]};
    end else if (status_access) begin
      read_word = {31'b0, clear_busy};
    end
  end

  // Load the read data for the cfg side
  // No reset and no reset opening of the gate, so a tex reset never changes a word in flight.
  cg_clock_gate u_read_data_gate (
    .clk          (clk),
    .enable       (load_read_data),
    .scan_en      (scan_en),
    .reset_active (1'b0),
    .gated_clk    (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= read_word;
  end

endmodule
