// (72,64) Hsiao SEC-DED check matrix shared by the encoder and the decoder.
package tog_ecc_pkg;

  // Columns 0 to 55 are the 56 weight-3 codes in order, columns 56 to 63 the
  // rotations of 8'h1f, so every check bit covers exactly 26 data bits.
  function automatic logic [63:0][7:0] hsiao_columns();
    logic [63:0][7:0] columns;
    int n;
    n = 0;
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        for (int c = b + 1; c < 8; c++) begin
          columns[n] = (8'd1 << a) | (8'd1 << b) | (8'd1 << c);
          n++;
        end
      end
    end
    for (int r = 0; r < 8; r++) begin
      columns[56 + r] = (8'h1f << r) | (8'h1f >> (8 - r));
    end
    return columns;
  endfunction

  // data bits that feed each check bit
  function automatic logic [7:0][63:0] hsiao_rows();
    logic [63:0][7:0] columns;
    logic [7:0][63:0] rows;
    columns = hsiao_columns();
    for (int r = 0; r < 8; r++) begin
      for (int i = 0; i < 64; i++) begin
        rows[r][i] = columns[i][r];
      end
    end
    return rows;
  endfunction

endpackage
