// Output datapath unit testbench

module output_path_tb;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // stimulus
  logic             rst;
  logic             scan_en;
  logic             tx_valid;
  logic [3:0][31:0] tx_texel;
  logic [2:0][31:0] tx_operand;
  logic             tx_corner;
  logic [1:0]       tx_synth;
  logic [1:0]       tx_format;
  logic [1:0]       tx_select;
  logic             tx_compare_enable;
  logic [2:0]       tx_compare_func;
  logic [31:0]      tx_depth_ref;
  logic [9:0]       tx_tag;
  logic             out_valid;
  logic [127:0]     out_data;
  logic [9:0]       out_tag;

  cg_output_path dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .tx_valid          (tx_valid),
    .tx_texel          (tx_texel),
    .tx_operand        (tx_operand),
    .tx_corner         (tx_corner),
    .tx_synth          (tx_synth),
    .tx_format         (tx_format),
    .tx_select         (tx_select),
    .tx_compare_enable (tx_compare_enable),
    .tx_compare_func   (tx_compare_func),
    .tx_depth_ref      (tx_depth_ref),
    .tx_tag            (tx_tag),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_tag           (out_tag)
  );

  // adder and multiplier on their own
  // The multiplier is fed twice: with operand a as an exact record, and with the unrounded
  // sum a + b, which exercises its own rounding of the operand.
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] sum;
  logic [31:0] product;
  logic [31:0] product_of_sum;

  logic        sum_special;
  logic [31:0] sum_special_word;
  logic        sum_sign;
  logic [9:0]  sum_exponent;
  logic [22:0] sum_fraction;
  logic        sum_round_up;

  logic [9:0]  sum_exponent_base;
  logic [4:0]  sum_exponent_drop;

  cg_fp32_add u_add (
    .a_special        (operand_a[30:23] == 8'h00 || operand_a[30:23] == 8'hFF),
    .a_special_sign   (operand_a[31]),
    .a_special_inf    (operand_a[30:23] == 8'hFF && operand_a[22:0] == 23'd0),
    .a_special_nan    (operand_a[30:23] == 8'hFF && operand_a[22:0] != 23'd0),
    .a_sign           (operand_a[31]),
    .a_exponent       ({2'b00, operand_a[30:23]}),
    .a_fraction       (operand_a[22:0]),
    .a_round_up       (1'b0),
    .b                (operand_b),
    .b_exponent_above (operand_b[30:23] + 8'd1),
    .b_exponent_below (operand_b[30:23] - 8'd1),
    .special          (sum_special),
    .special_word     (sum_special_word),
    .sign             (sum_sign),
    .exponent_base    (sum_exponent_base),
    .exponent_drop    (sum_exponent_drop),
    .fraction         (sum_fraction),
    .round_up         (sum_round_up)
  );

  assign sum_exponent = sum_exponent_base - {5'd0, sum_exponent_drop};

  cg_fp32_round u_round_sum (
    .special      (sum_special),
    .special_word (sum_special_word),
    .sign         (sum_sign),
    .exponent     (sum_exponent),
    .fraction     (sum_fraction),
    .round_up     (sum_round_up),
    .word         (sum)
  );

  logic [1:0]       product_special;
  logic [1:0][31:0] product_special_word;
  logic [1:0]       product_sign;
  logic [1:0][9:0]  product_exponent;
  logic [1:0][22:0] product_fraction;
  logic [1:0]       product_round_up;
  logic [1:0][31:0] product_word;

  cg_fp32_mul_third u_mul_exact (
    .operand_special      (operand_a[30:23] == 8'h00 || operand_a[30:23] == 8'hFF),
    .operand_special_word (operand_a),
    .operand_sign         (operand_a[31]),
    .operand_exponent     ({2'b00, operand_a[30:23]}),
    .operand_fraction     (operand_a[22:0]),
    .operand_round_up     (1'b0),
    .special              (product_special[0]),
    .special_word         (product_special_word[0]),
    .sign                 (product_sign[0]),
    .exponent             (product_exponent[0]),
    .fraction             (product_fraction[0]),
    .round_up             (product_round_up[0])
  );

  cg_fp32_mul_third u_mul_sum (
    .operand_special      (sum_special),
    .operand_special_word (sum_special_word),
    .operand_sign         (sum_sign),
    .operand_exponent     (sum_exponent),
    .operand_fraction     (sum_fraction),
    .operand_round_up     (sum_round_up),
    .special              (product_special[1]),
    .special_word         (product_special_word[1]),
    .sign                 (product_sign[1]),
    .exponent             (product_exponent[1]),
    .fraction             (product_fraction[1]),
    .round_up             (product_round_up[1])
  );

  for (genvar p = 0; p < 2; p++) begin : g_round_product
    cg_fp32_round u_round_product (
      .special      (product_special[p]),
      .special_word (product_special_word[p]),
      .sign         (product_sign[p]),
      .exponent     (product_exponent[p]),
      .fraction     (product_fraction[p]),
      .round_up     (product_round_up[p]),
      .word         (product_word[p])
    );
  end

  assign product = product_word[0];
  assign product_of_sum = product_word[1];

  // add a third operand to the sum, rounded first and with its rounding pending
  // Both ways must give the same word. The third operand is b again, and -a, which cancels.
  logic [1:0][31:0] third;
  logic [1:0][31:0] chained;
  logic [1:0][31:0] chained_pending;

  assign third[0] = operand_b;
  assign third[1] = {~operand_a[31], operand_a[30:0]};

  for (genvar p = 0; p < 2; p++) begin : g_chain
    logic        word_special;
    logic [31:0] word_special_word;
    logic        word_sign;
    logic [9:0]  word_exponent;
    logic [22:0] word_fraction;
    logic        word_round_up;
    logic        pending_special;
    logic [31:0] pending_special_word;
    logic        pending_sign;
    logic [9:0]  pending_exponent_base;
    logic [4:0]  pending_exponent_drop;
    logic [22:0] pending_fraction;
    logic        pending_round_up;

    logic [9:0]  word_exponent_base;
    logic [4:0]  word_exponent_drop;

    cg_fp32_add u_add_word (
      .a_special        (sum[30:23] == 8'h00 || sum[30:23] == 8'hFF),
      .a_special_sign   (sum[31]),
      .a_special_inf    (sum[30:23] == 8'hFF && sum[22:0] == 23'd0),
      .a_special_nan    (sum[30:23] == 8'hFF && sum[22:0] != 23'd0),
      .a_sign           (sum[31]),
      .a_exponent       ({2'b00, sum[30:23]}),
      .a_fraction       (sum[22:0]),
      .a_round_up       (1'b0),
      .b                (third[p]),
      .b_exponent_above (third[p][30:23] + 8'd1),
      .b_exponent_below (third[p][30:23] - 8'd1),
      .special          (word_special),
      .special_word     (word_special_word),
      .sign             (word_sign),
      .exponent_base    (word_exponent_base),
      .exponent_drop    (word_exponent_drop),
      .fraction         (word_fraction),
      .round_up         (word_round_up)
    );

    assign word_exponent = word_exponent_base - {5'd0, word_exponent_drop};

    cg_fp32_round u_round_word (
      .special      (word_special),
      .special_word (word_special_word),
      .sign         (word_sign),
      .exponent     (word_exponent),
      .fraction     (word_fraction),
      .round_up     (word_round_up),
      .word         (chained[p])
    );

    cg_fp32_add u_add_pending (
      .a_special        (sum_special),
      .a_special_sign   (sum_special_word[31]),
      .a_special_inf    (sum_special_word[30] & !sum_special_word[22]),
      .a_special_nan    (sum_special_word[30] & sum_special_word[22]),
      .a_sign           (sum_sign),
      .a_exponent       (sum_exponent),
      .a_fraction       (sum_fraction),
      .a_round_up       (sum_round_up),
      .b                (third[p]),
      .b_exponent_above (third[p][30:23] + 8'd1),
      .b_exponent_below (third[p][30:23] - 8'd1),
      .special          (pending_special),
      .special_word     (pending_special_word),
      .sign             (pending_sign),
      .exponent_base    (pending_exponent_base),
      .exponent_drop    (pending_exponent_drop),
      .fraction         (pending_fraction),
      .round_up         (pending_round_up)
    );

    cg_fp32_round u_round_pending (
      .special      (pending_special),
      .special_word (pending_special_word),
      .sign         (pending_sign),
      .exponent     (pending_exponent_base - {5'd0, pending_exponent_drop}),
      .fraction     (pending_fraction),
      .round_up     (pending_round_up),
      .word         (chained_pending[p])
    );
  end

  // Vector line: control[23:0], depth_ref, texels 3..0, expected results 3..0.
  logic [311:0] vectors[$];
  logic [311:0] line;

  // expected occupancy of the four stages
  logic        stage_valid[4];
  int          stage_line[4];

  int errors = 0;
  int checked = 0;

  task automatic drive(input logic [310:128] value);
    rst = value[310];
    tx_valid = value[309];
    tx_corner = value[308];
    tx_synth = value[307:306];
    tx_format = value[305:304];
    tx_select = value[303:302];
    tx_compare_enable = value[301];
    tx_compare_func = value[300:298];
    tx_tag = value[297:288];
    tx_depth_ref = value[287:256];
    tx_texel = value[255:128];

    // place the corner operands as the cache does, and give other records a stale word
    if (tx_corner) begin
      tx_operand[0] = tx_synth == 2'd0 ? tx_texel[1] : tx_texel[0];
      tx_operand[1] = tx_synth <= 2'd1 ? tx_texel[2] : tx_texel[1];
      tx_operand[2] = tx_synth == 2'd3 ? tx_texel[2] : tx_texel[3];
    end else begin
      tx_operand = ~tx_texel[2:0];
    end
  endtask

  task automatic check_arithmetic(input string path);
    int file;
    int cases;
    int failures;
    int chain_failures;
    logic [159:0] entry;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    cases = 0;
    failures = 0;
    chain_failures = 0;
    while ($fscanf(file, "%h\n", entry) == 1) begin
      operand_a = entry[159:128];
      operand_b = entry[127:96];
      #1;
      cases++;
      for (int p = 0; p < 2; p++) begin
        if (chained_pending[p] !== chained[p]) begin
          chain_failures++;
          if (chain_failures <= 10) begin
            $display("%h %h + %h: pending rounding gives %h, rounded first %h", operand_a,
                     operand_b, third[p], chained_pending[p], chained[p]);
          end
        end
      end
      if (sum !== entry[95:64] || product !== entry[63:32] || product_of_sum !== entry[31:0]) begin
        failures++;
        if (failures <= 10) begin
          $display("%h %h: sum %h product %h product of sum %h, expected %h %h %h", operand_a,
                   operand_b, sum, product, product_of_sum, entry[95:64], entry[63:32],
                   entry[31:0]);
        end
      end
    end
    $fclose(file);
    $display("adder and multiplier: %0d cases, %0d errors", cases, failures);
    $display("pending rounding: %0d sums, %0d errors", 2 * cases, chain_failures);
    if (cases == 0) begin
      $fatal(1, "no cases in %s", path);
    end
    errors += failures + chain_failures;
  endtask

  initial begin
    string path;
    int file;

    if (!$value$plusargs("arithmetic=%s", path)) begin
      $fatal(1, "no +arithmetic=FILE given");
    end
    check_arithmetic(path);

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h\n", line) == 1) begin
      vectors.push_back(line);
    end
    $fclose(file);
    if (vectors.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
    $display("loaded %0d cycles from %s", vectors.size(), path);

    scan_en = 1'b0;
    for (int s = 0; s < 4; s++) begin
      stage_valid[s] = 1'b0;
      stage_line[s] = 0;
    end

    for (int i = 0; i < vectors.size() + 4; i++) begin
      // drive one cycle, then idle to drain
      if (i < vectors.size()) begin
        drive(vectors[i][310:128]);
      end else begin
        drive('0);
      end

      @(posedge clk);
      #1;

      // track records through the stages
      if (rst) begin
        for (int s = 0; s < 4; s++) begin
          stage_valid[s] = 1'b0;
        end
      end else begin
        for (int s = 3; s > 0; s--) begin
          stage_valid[s] = stage_valid[s - 1];
          stage_line[s] = stage_line[s - 1];
        end
        stage_valid[0] = tx_valid;
        stage_line[0] = i;
      end

      // compare the output record
      if (out_valid !== stage_valid[3]) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: out_valid %b, expected %b", i, out_valid, stage_valid[3]);
        end
      end else if (stage_valid[3]) begin
        checked++;
        if (out_data !== vectors[stage_line[3]][127:0]
            || out_tag !== vectors[stage_line[3]][297:288]) begin
          errors++;
          if (errors <= 10) begin
            $display("line %0d: out_data %h tag %h, expected %h tag %h", stage_line[3],
                     out_data, out_tag, vectors[stage_line[3]][127:0],
                     vectors[stage_line[3]][297:288]);
          end
        end
      end

      if (i % 10000 == 0) begin
        $display("cycle %0d: %0d records checked, %0d errors", i, checked, errors);
      end
    end

    if (errors != 0 || checked == 0) begin
      $fatal(1, "FAIL: %0d errors in %0d records", errors, checked);
    end
    $display("PASS: %0d records match the model", checked);
    $finish;
  end

endmodule
