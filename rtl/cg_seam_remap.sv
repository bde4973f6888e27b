// Seam remapper

module cg_seam_remap (
  input  logic                  stage_clk,
  input  logic [2:0]            face,
  input  logic [3:0]            log2_size,
  input  logic [13:0]           column_low,
  input  logic [13:0]           column_high,
  input  logic [13:0]           row_low,
  input  logic [13:0]           row_high,
  input  logic                  off_left,
  input  logic                  off_right,
  input  logic                  off_bottom,
  input  logic                  off_top,
  output logic [3:0]            fetch,
  output logic [3:0][2:0]       texel_face,
  output logic [3:0][13:0]      texel_x,
  output logic [3:0][13:0]      texel_y
);

  // Coordinate sources of the seam table
  localparam logic [1:0] ZERO  = 2'd0;
  localparam logic [1:0] MAX   = 2'd1;
  localparam logic [1:0] ALONG = 2'd2;
  localparam logic [1:0] FLIP  = 2'd3;

  // Return {adjacent face, x source, y source} for an edge of a face.
  // Edges: 0 x = -1, 1 x = N, 2 y = -1, 3 y = N.
  function automatic logic [6:0] seam_entry(input logic [2:0] from_face, input logic [1:0] edge_index);
    logic [6:0] entry;
    case ({from_face, edge_index})
      {3'd0, 2'd0}: entry = {3'd4, MAX,   ALONG};
      {3'd0, 2'd1}: entry = {3'd5, ZERO,  ALONG};
      {3'd0, 2'd2}: entry = {3'd2, MAX,   FLIP};
      {3'd0, 2'd3}: entry = {3'd3, MAX,   ALONG};
      {3'd1, 2'd0}: entry = {3'd5, MAX,   ALONG};
      {3'd1, 2'd1}: entry = {3'd4, ZERO,  ALONG};
      {3'd1, 2'd2}: entry = {3'd2, ZERO,  ALONG};
      {3'd1, 2'd3}: entry = {3'd3, ZERO,  FLIP};
      {3'd2, 2'd0}: entry = {3'd1, ALONG, ZERO};
      {3'd2, 2'd1}: entry = {3'd0, FLIP,  ZERO};
      {3'd2, 2'd2}: entry = {3'd5, FLIP,  ZERO};
      {3'd2, 2'd3}: entry = {3'd4, ALONG, ZERO};
      {3'd3, 2'd0}: entry = {3'd1, FLIP,  MAX};
      {3'd3, 2'd1}: entry = {3'd0, ALONG, MAX};
      {3'd3, 2'd2}: entry = {3'd4, ALONG, MAX};
      {3'd3, 2'd3}: entry = {3'd5, FLIP,  MAX};
      {3'd4, 2'd0}: entry = {3'd1, MAX,   ALONG};
      {3'd4, 2'd1}: entry = {3'd0, ZERO,  ALONG};
      {3'd4, 2'd2}: entry = {3'd2, ALONG, MAX};
      {3'd4, 2'd3}: entry = {3'd3, ALONG, ZERO};
      {3'd5, 2'd0}: entry = {3'd0, MAX,   ALONG};
      {3'd5, 2'd1}: entry = {3'd1, ZERO,  ALONG};
      {3'd5, 2'd2}: entry = {3'd2, FLIP,  ZERO};
      {3'd5, 2'd3}: entry = {3'd3, FLIP,  MAX};
      default:      entry = {3'd0, ZERO,  ZERO};
    endcase
    return entry;
  endfunction

  function automatic logic [13:0] pick(input logic [1:0] source, input logic [13:0] along,
                                       input logic [13:0] largest);
    logic [13:0] value;
    case (source)
      ZERO:    value = 14'd0;
      MAX:     value = largest;
      ALONG:   value = along;
      default: value = largest ^ along;
    endcase
    return value;
  endfunction

  logic [13:0]      largest;
  logic [3:0]       fetch_next;
  logic [3:0][2:0]  face_next;
  logic [3:0][13:0] x_next;
  logic [3:0][13:0] y_next;

  assign largest = 14'((15'd1 << log2_size) - 15'd1);

  // Remap each texel in gather order: (i0,j1) (i1,j1) (i1,j0) (i0,j0)
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic        high_column;
      logic        high_row;
      logic [13:0] x;
      logic [13:0] y;
      logic        off_x;
      logic        off_y;
      logic [6:0]  entry;

      high_column = (k == 1) || (k == 2);
      high_row    = (k == 0) || (k == 1);
      x           = high_column ? column_high : column_low;
      y           = high_row ? row_high : row_low;
      off_x       = high_column ? off_right : off_left;
      off_y       = high_row ? off_top : off_bottom;

      if (off_x) begin
        entry = seam_entry(face, {1'b0, high_column});
      end else begin
        entry = seam_entry(face, {1'b1, high_row});
      end

      fetch_next[k] = !(off_x & off_y);
      if (off_x & off_y) begin
        face_next[k] = 3'd0;
        x_next[k]    = 14'd0;
        y_next[k]    = 14'd0;
      end else if (off_x) begin
        face_next[k] = entry[6:4];
        x_next[k]    = pick(entry[3:2], y, largest);
        y_next[k]    = pick(entry[1:0], y, largest);
      end else if (off_y) begin
        face_next[k] = entry[6:4];
        x_next[k]    = pick(entry[3:2], x, largest);
        y_next[k]    = pick(entry[1:0], x, largest);
      end else begin
        face_next[k] = face;
        x_next[k]    = x;
        y_next[k]    = y;
      end
    end
  end

  // Stage 10 register
  always_ff @(posedge stage_clk) begin
    fetch      <= fetch_next;
    texel_face <= face_next;
    texel_x    <= x_next;
    texel_y    <= y_next;
  end

endmodule
