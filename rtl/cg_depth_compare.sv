// Depth compare

module cg_depth_compare (
  input  logic [31:0] depth_ref,
  input  logic [31:0] texel,
  input  logic [2:0]  function_select,
  output logic        pass
);

  // classify operands
  logic unordered;
  logic both_zero;

  assign unordered = (depth_ref[30:23] == 8'hFF && depth_ref[22:0] != 23'd0)
                  || (texel[30:23] == 8'hFF && texel[22:0] != 23'd0);
  assign both_zero = depth_ref[30:0] == 31'd0 && texel[30:0] == 31'd0;

  // map both operands to unsigned keys in value order
  logic [31:0] ref_key;
  logic [31:0] texel_key;
  logic        equal;
  logic        less;

  assign ref_key = depth_ref[31] ? ~depth_ref : {1'b1, depth_ref[30:0]};
  assign texel_key = texel[31] ? ~texel : {1'b1, texel[30:0]};
  assign equal = depth_ref == texel || both_zero;
  assign less = ref_key < texel_key && !both_zero;

  // apply the function
  always_comb begin
    case (function_select)
      3'd0: pass = 1'b0;
      3'd1: pass = !unordered && less;
      3'd2: pass = !unordered && equal;
      3'd3: pass = !unordered && (less || equal);
      3'd4: pass = !unordered && !less && !equal;
      3'd5: pass = unordered || !equal;
      3'd6: pass = !unordered && !less;
      default: pass = 1'b1;
    endcase
  end

endmodule
